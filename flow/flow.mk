FLOW_WORK ?= build/flow
FLOW_CONFIG = $(CURDIR)/flow/config.mk
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ide_tx/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(FLOW_VERILOG),VERILOG_FILES='$(abspath $(FLOW_VERILOG))')

FLOW_RTL = $(or $(FLOW_VERILOG),rtl/ide_pkg.sv $(filter-out rtl/ide_pkg.sv,$(sort $(wildcard rtl/*.sv))))
FLOORPLAN_HOOKS = $(addprefix flow/hooks/,outline.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl)

# content stamps
# A stage reruns when the hash of its inputs changes, never for a newer date.
# Each stamp is rewritten only when its content differs.
STAMP_INPUTS_yosys = $(FLOW_RTL) flow/config.mk flow/stages/synth.mk flow/fsm_keep.ys
STAMP_INPUTS_synth = $(FLOW_STAMPS)/yosys.sum flow/ide_tx_func.sdc
STAMP_INPUTS_floorplan = $(FLOW_STAMPS)/synth.sum flow/stages/floorplan.mk $(FLOORPLAN_HOOKS)
STAMP_INPUTS_gplace = $(FLOW_STAMPS)/floorplan.sum flow/stages/place.mk flow/hooks/scan_stitch.tcl
STAMP_INPUTS_place = $(FLOW_STAMPS)/gplace.sum flow/hooks/vt_recover.tcl
STAMP_INPUTS_cts = $(FLOW_STAMPS)/place.sum flow/stages/cts.mk flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl \
  flow/hooks/scan_restitch.tcl flow/hooks/hold_repair.tcl
STAMP_INPUTS_groute = $(FLOW_STAMPS)/cts.sum flow/stages/route.mk flow/hooks/groute_report.tcl flow/hooks/hold_repair.tcl
STAMP_INPUTS_route = $(FLOW_STAMPS)/groute.sum
STAMP_INPUTS_eco = $(FLOW_STAMPS)/route.sum flow/hooks/route_eco.tcl flow/eco_route.tcl
STAMP_INPUTS_trim = $(FLOW_STAMPS)/route.sum flow/hooks/clock_trim.tcl
STAMP_INPUTS_finish = $(FLOW_STAMPS)/trim.sum flow/hooks/final_report.tcl

$(FLOW_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(FLOW_DONT_USE) $(FLOW_CORES)$(if $(STAMP_EXTRA_$*), $(STAMP_EXTRA_$*))"; sha256sum $(STAMP_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

.PHONY: FORCE synth floorplan gplace place cts groute route trim eco finish ci-flow layout-image

$(FLOW_STAMPS)/synth.sum: $(FLOW_STAMPS)/yosys.sum
$(FLOW_STAMPS)/floorplan.sum: $(FLOW_STAMPS)/synth.sum
$(FLOW_STAMPS)/gplace.sum: $(FLOW_STAMPS)/floorplan.sum
$(FLOW_STAMPS)/place.sum: $(FLOW_STAMPS)/gplace.sum
$(FLOW_STAMPS)/cts.sum: $(FLOW_STAMPS)/place.sum
$(FLOW_STAMPS)/groute.sum: $(FLOW_STAMPS)/cts.sum
$(FLOW_STAMPS)/route.sum: $(FLOW_STAMPS)/groute.sum
$(FLOW_STAMPS)/eco.sum: $(FLOW_STAMPS)/route.sum
$(FLOW_STAMPS)/trim.sum: $(FLOW_STAMPS)/route.sum
$(FLOW_STAMPS)/finish.sum: $(FLOW_STAMPS)/trim.sum

# The SDC enters at 1_synth, so a change of it alone keeps the netlist.
$(FLOW_STAMPS)/yosys.done: $(FLOW_STAMPS)/yosys.sum
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize
	cd $(FLOW_RESULTS) && yosys -q -s $(CURDIR)/flow/fsm_keep.ys
	$(ORFS) do-yosys
	touch $@

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sum $(FLOW_STAMPS)/yosys.done
	cp flow/ide_tx_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sum $(FLOW_STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/gplace.done: $(FLOW_STAMPS)/gplace.sum $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# The tree starts from 3_place.odb, which ORFS copies from before the timing
# repair, so the repaired database takes its place.
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.sum $(FLOW_STAMPS)/gplace.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.sum $(FLOW_STAMPS)/place.done
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

$(FLOW_STAMPS)/groute.done: $(FLOW_STAMPS)/groute.sum $(FLOW_STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.sum $(FLOW_STAMPS)/groute.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repairs on the routed block, from the router's database to a database of
# their own. The finish stage does not read it. The detailed route over kept
# wires does not converge on this block, so the round routes it whole
# (runs/route_eco.rst).
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.sum $(FLOW_STAMPS)/route.done
	set -o pipefail; ECO_IN=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_OUT=$(CURDIR)/$(FLOW_RESULTS)/5_eco.odb ECO_ROUTE=all \
	  ECO_THREADS=$(FLOW_CORES) FUNC_SDC=$(CURDIR)/flow/ide_tx_func.sdc \
	  openroad -exit -no_splash flow/hooks/route_eco.tcl 2>&1 | tee $(FLOW_WORK)/logs/route_eco.log
	touch $@

# Vt trim of the clk tree's early leaves on the routed block, from the
# router's database to the one that the finish stage reads. Extraction and
# SDC are those of the final report. The first session chooses the swaps on
# extracted parasitics, the second applies them to the router's database.
$(FLOW_STAMPS)/trim.done: $(FLOW_STAMPS)/trim.sum $(FLOW_STAMPS)/route.done
	rm -f $(FLOW_RESULTS)/5_trim_swaps.tcl
	set -o pipefail; TRIM_IN=$(FLOW_RESULTS)/5_3_fillcell.odb TRIM_OUT=$(FLOW_RESULTS)/5_route.odb \
	  TRIM_SWAPS=$(FLOW_RESULTS)/5_trim_swaps.tcl FUNC_SDC=$(CURDIR)/flow/ide_tx_func.sdc FLOW_SCAN_FREE=1 \
	  RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -threads $(FLOW_CORES) -exit -no_splash flow/hooks/clock_trim.tcl 2>&1 | tee $(FLOW_WORK)/logs/clock_trim.log
	set -o pipefail; TRIM_APPLY=1 TRIM_IN=$(FLOW_RESULTS)/5_3_fillcell.odb TRIM_OUT=$(FLOW_RESULTS)/5_route.odb \
	  TRIM_SWAPS=$(FLOW_RESULTS)/5_trim_swaps.tcl \
	  openroad -exit -no_splash flow/hooks/clock_trim.tcl 2>&1 | tee -a $(FLOW_WORK)/logs/clock_trim.log
	touch $@

$(FLOW_STAMPS)/finish.done: $(FLOW_STAMPS)/finish.sum $(FLOW_STAMPS)/trim.done
	$(ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/hooks/final_report.tcl \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
gplace: $(FLOW_STAMPS)/gplace.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
groute: $(FLOW_STAMPS)/groute.done
route: $(FLOW_STAMPS)/route.done
trim: $(FLOW_STAMPS)/trim.done
eco: $(FLOW_STAMPS)/eco.done
finish: $(FLOW_STAMPS)/finish.done

# checks after global placement
ci-flow: gplace
	set -o pipefail; for mode in func shift; do \
	  FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb FLOW_MODE=$$mode \
	  openroad -exit -no_splash flow/check_placed.tcl 2>&1 | tee $(FLOW_WORK)/check_placed_$$mode.log || exit 1; \
	done
	set -o pipefail; FLOW_DB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -exit -no_splash \
	  scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_WORK)/check_floorplan.log
	signoff run signoff/ide_tx.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb

# picture of the placed design
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef fakeram7_128x64.lef)

layout-image: place
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' | openroad -exit -no_splash
	LEF_FILES='$(FLOW_LEFS)' DEF_FILE=$(FLOW_WORK)/3_place.def PNG_FILE=runs/ide_tx_placed.png \
	  klayout -zz -r flow/layout_image.py
