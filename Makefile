SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ide_tx.toml
JOBS ?= 8

.PHONY: all ci bench cases check-model model signoff-function lint xcheck check-vt scan-shift clock-check \
  floorplan-check power signoff own-checks handoff bump-sources picture reserve-check \
  hold-count hold-count-faults hold-margins

all: bench

# reference model and bench
check-model:
	$(PYTHON) model/ide_model.py --check

cases:
	$(PYTHON) model/ide_model.py --cases tests/cases

bench:
	bash tb/run_bench.sh

lint:
	verilator --lint-only -Wno-fatal -Wno-MULTITOP --top-module ide_tx rtl/ide_pkg.sv $(filter-out rtl/ide_pkg.sv,$(wildcard rtl/*.sv)) rtl/macros/*.sv

# sign-off checks that need only the sources
signoff-function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# own checks: reset x-check and slvt share
xcheck:
	bash scripts/xcheck_reset.sh

check-vt:
	ODB=$(ODB) openroad -no_init -no_splash -exit scripts/check_vt.tcl

# scan shift through every chain, clock insertion and skew per corner and mode
scan-shift:
	bash scripts/scan_shift.sh $(ODB)

clock-check:
	ODB=$(ODB) openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl

include model/murphi/murphi.mk
include flow/flow.mk

ODB ?= $(FLOW_RESULTS)/3_place.odb

# standard-cell idle power against the sustained workload, on the final
# database unless ODB is given
POWER_ODB = $(if $(filter command line environment,$(origin ODB)),$(ODB),$(FLOW_RESULTS)/6_final.odb)
POWER_SPEF = $(or $(SPEF),$(FLOW_RESULTS)/6_final.spef)

power:
	bash scripts/power_check.sh $(POWER_ODB) $(POWER_SPEF)

# hold buffers by what they drive, on the final database unless ODB is
# given; at most HOLD_SI_MAX of them may serve SI pins
HOLD_SI_MAX ?= 1000
hold-count:
	ODB=$(POWER_ODB) HOLD_SI_MAX=$(HOLD_SI_MAX) openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

# The count must fail on the database with HOLD_SI_MAX + 1 hold buffers
# planted in front of SI pins.
hold-count-faults:
	ODB=$(POWER_ODB) PLANT_COUNT=$$(($(HOLD_SI_MAX) + 1)) OUT_ODB=build/hold/planted.odb \
	  openroad -no_init -no_splash -exit scripts/plant_hold.tcl
	if ODB=build/hold/planted.odb HOLD_SI_MAX=$(HOLD_SI_MAX) openroad -no_init -no_splash -exit \
	  scripts/hold_buffers.tcl; then echo "hold-count: the planted hold buffers were not found"; exit 1; fi
	@echo "hold-count-faults: 1 passed, 0 failed"

# hold slack of every endpoint at the tree, at global route and at
# sign-off (the parasitics of a sign-off run of the frozen block), and the
# slack that the route took per class (runs/scan_restitch.rst)
HOPS = build/hops
hold-margins:
	mkdir -p $(HOPS)
	set -e; for corner in fast slow; do \
	  spef=$$([ $$corner = fast ] && echo $(SPEF_FAST) || echo $(SPEF_SLOW)); \
	  for stage in 4_cts:placement 5_1_grt:global_routing 6_final:$$spef; do \
	    ODB=$(FLOW_RESULTS)/$${stage%%:*}.odb CORNER=$$corner PARASITICS=$${stage#*:} \
	      HOPS_OUT=$(HOPS)/$${stage%%:*}_$$corner.tsv openroad -no_init -no_splash -exit scripts/hold_hops.tcl \
	      > $(HOPS)/$${stage%%:*}_$$corner.log 2>&1 || { tail $(HOPS)/$${stage%%:*}_$$corner.log; exit 1; }; \
	    grep "^hops:" $(HOPS)/$${stage%%:*}_$$corner.log; \
	  done; \
	  for stage in 4_cts 5_1_grt; do \
	    $(PYTHON) scripts/hold_margins.py --stage $(HOPS)/$${stage}_$$corner.tsv --final $(HOPS)/6_final_$$corner.tsv \
	      --label "$$stage to sign-off, $$corner"; \
	  done; \
	done

FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_OUT = build/signoff/ide_tx
SPEF_SLOW ?= $(SIGNOFF_OUT)/parasitics/SS.spef
SPEF_FAST ?= $(SIGNOFF_OUT)/parasitics/FF.spef

# signoff's feed points, one bump per rail every 50 um on the M9 straps
bump-sources:
	ODB=$(ODB) OUT=signoff/ide_tx.power.toml openroad -exit -no_splash scripts/bump_sources.tcl

floorplan-check:
	FLOW_DB=$(ODB) openroad -exit -no_splash scripts/check_floorplan.tcl

# picture of the routed block for the README, from the DEF that the GDS is
# streamed from
PICTURE_DEF ?= $(FLOW_RESULTS)/6_final.def

picture:
	$(PYTHON) scripts/layout_picture.py --def $(PICTURE_DEF) --lef $(FLOW_LEFS) --out runs/ide_tx_routed.png

# The whole sign-off run and the own checks, on the frozen block and then on
# its kit-update ECO. Own checks need a few GB, so they run beside the large
# jobs: the frozen block's beside the ECO (its detailed route), the ECO's
# beside its sign-off run, all but the clock check, which reads that run's
# parasitics. SIGNOFF_FLAGS=--record writes runs/signoff.csv;
# SIGNOFF_FLAGS=--release applies the release bars.
ECO_SIGNOFF_OUT = build/signoff/ide_tx_eco
SIGNOFF_LOGS = build/logs

signoff:
	$(MAKE) finish
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	echo "signoff: frozen block from $$(date -u +%H:%M:%S)"; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	echo "signoff: own checks of the frozen block and the ECO from $$(date -u +%H:%M:%S)"; \
	$(MAKE) -k own-checks ODB=$(FINAL_ODB) CLOCK_SPEF_SLOW=$(SPEF_SLOW) CLOCK_SPEF_FAST=$(SPEF_FAST) \
	  > $(SIGNOFF_LOGS)/own-checks.log 2>&1 & own=$$!; \
	$(MAKE) eco-kit; eco=$$?; \
	wait $$own || { status=1; echo "signoff: an own check of the frozen block failed"; }; \
	cat $(SIGNOFF_LOGS)/own-checks.log; \
	if [ $$eco -ne 0 ]; then echo "signoff: the ECO failed"; exit 1; fi; \
	echo "signoff: ECO database and its own checks from $$(date -u +%H:%M:%S)"; \
	$(MAKE) -k eco-own-checks ECO_CLOCK_CHECK=0 KIT_READY=1 > $(SIGNOFF_LOGS)/eco-own-checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run signoff/ide_tx_eco.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	wait $$own || { status=1; echo "signoff: an own check of the ECO database failed"; }; \
	cat $(SIGNOFF_LOGS)/eco-own-checks.log; \
	$(MAKE) clock-check ODB=$(ECO_ODB) CLOCK_SPEF_SLOW=$(ECO_SPEF_SLOW) CLOCK_SPEF_FAST=$(ECO_SPEF_FAST) || status=1; \
	echo "signoff: ended at $$(date -u +%H:%M:%S) with status $$status"; \
	exit $$status

own-checks: xcheck check-vt scan-shift clock-check reserve-check floorplan-check power

# setup reserve of the round path and the GHASH loop at SS, with extracted parasitics
reserve-check:
	ODB=$(ODB) SPEF=$(CLOCK_SPEF_SLOW) openroad -exit -no_splash scripts/round_path_reserve.tcl

# views for chip integration, from the kit-update ECO unless HANDOFF_DB=base
# names the frozen block; SPEF comes from that database's sign-off run
HANDOFF = build/handoff
HANDOFF_DB ?= eco
HANDOFF_ODB = build/flow/results/asap7/ide_tx/$(HANDOFF_DB)/6_final.odb
HANDOFF_SIGNOFF = $(if $(filter eco,$(HANDOFF_DB)),$(ECO_SIGNOFF_OUT),$(SIGNOFF_OUT))

handoff: $(if $(filter eco,$(HANDOFF_DB)),eco-kit,finish)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/eco
	cp $(dir $(HANDOFF_ODB))6_final.gds $(HANDOFF)/ide_tx.gds
	cp $(dir $(HANDOFF_ODB))6_final.v $(HANDOFF)/ide_tx.v
	cp eco/kit_update.py eco/kit_eco.tcl eco/extract_spef.tcl eco/ripup_pass.tcl eco/def_wires.py flow/eco_route.tcl \
	  flow/hooks/hold_repair.tcl scripts/hold_table.tcl scripts/slew_table.tcl $(HANDOFF)/eco/
	grep -v set_driving_cell flow/ide_tx_func.sdc > $(HANDOFF)/views.sdc
	for corner in slow fast; do \
	  spef=$(HANDOFF_SIGNOFF)/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  test -f $$spef || { echo "missing $$spef: run make signoff first"; exit 1; }; \
	  cp $$spef $(HANDOFF)/ide_tx_$$corner.spef; \
	  for mode in func shift; do \
	    ODB=$(HANDOFF_ODB) SPEF=$$spef CORNER=$$([ $$corner = slow ] && echo SS || echo FF) SDC_IN=flow/ide_tx_$$mode.sdc \
	      SDC_OUT=$(HANDOFF)/ide_tx_$${mode}_$$corner.sdc openroad -exit -no_splash scripts/standalone_sdc.tcl || exit 1; \
	  done; \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/views.sdc \
	    HANDOFF_SPEF=$$spef openroad -exit -no_splash scripts/handoff_views.tcl || exit 1; \
	done

# The four parts share nothing, so they run side by side. The mutants of
# signoff-function take the longest, and the flow runs beside them.
ci:
	$(MAKE) -j4 --output-sync=target check-model xcheck check-eco-wires-faults signoff-function ci-flow
	@echo "ci: 5 passed, 0 failed"

# kit update taken by ECO on the frozen database
ECO_KIT = build/eco/kit
ECO_RESULTS = build/flow/results/asap7/ide_tx/eco
ECO_ODB ?= $(ECO_RESULTS)/6_final.odb
FROZEN_ODB ?= $(FLOW_RESULTS)/6_final.odb
BANNED_ODB = $(if $(filter command line environment,$(origin ODB)),$(ODB),$(ECO_ODB))
ECO_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

.PHONY: kit-update check-banned check-eco-changes check-eco-changes-faults eco-checks check-eco-wires eco-picture \
  check-eco-wires-faults

FROZEN_DEF = $(FLOW_RESULTS)/6_final.def
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEF_ARGS = $(foreach vt,L R SL,--cell-lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_DEF = $(ECO_RESULTS)/6_final.def
WIRE_RC_CMD = $(PYTHON) eco/def_wires.py wire-rc --frozen $(FROZEN_DEF) \
  --platform-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --updated-rc $(ECO_KIT)/setRC_updated.tcl \
  --out $(ECO_KIT)/wire_rc_updated.tcl

kit-update:
	$(PYTHON) eco/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out $(ECO_KIT)

# kit_update.py takes its old outputs away before it writes them again, so a
# sign-off run of the ECO database that starts beside it finds no extraction
# rules (se10: every check that extracts stopped). KIT_READY=1 leaves the
# kit as the ECO made it, for the own checks beside that run.
KIT_UPDATE = $(if $(filter 1,$(KIT_READY)),,kit-update)

check-banned: $(KIT_UPDATE)
	ODB=$(BANNED_ODB) BANNED=$(ECO_KIT)/banned_cells.txt $(ECO_OPENROAD) scripts/check_banned.tcl

check-eco-changes: $(KIT_UPDATE)
	FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$(ECO_ODB) BANNED=$(ECO_KIT)/banned_cells.txt \
	  $(ECO_OPENROAD) scripts/check_eco_changes.tcl

# The check passes on the frozen database against itself and on the banned
# SLVT cells swapped in place, and must fail on a moved macro and on 6.7%
# of the cells shifted by a site.
check-eco-changes-faults: kit-update
	set -e; for change in swap macro cells; do \
	  FROZEN_ODB=$(FROZEN_ODB) CHANGE=$$change OUT_ODB=build/eco/test/$$change.odb BANNED=$(ECO_KIT)/banned_cells.txt \
	    $(ECO_OPENROAD) eco/plant_change.tcl; \
	done
	set -e; for case in frozen:pass swap:pass macro:fail cells:fail; do \
	  change=$${case%:*}; expected=$${case#*:}; \
	  eco=$$([ $$change = frozen ] && echo $(FROZEN_ODB) || echo build/eco/test/$$change.odb); \
	  if FROZEN_ODB=$(FROZEN_ODB) ECO_ODB=$$eco BANNED=$(ECO_KIT)/banned_cells.txt \
	      $(ECO_OPENROAD) scripts/check_eco_changes.tcl > build/eco/test/$$change.log 2>&1; then got=pass; else got=fail; fi; \
	  grep -E "^(PASS|FAIL)" build/eco/test/$$change.log; \
	  [ $$got = $$expected ] || { echo "check-eco-changes: $$change gave $$got, expected $$expected"; exit 1; }; \
	done
	@echo "check-eco-changes-faults: 4 passed, 0 failed"

# The signal nets of the ECO database against the frozen final DEF: every
# net whose cells and pins are unchanged keeps its wires. It judges the
# round over kept wires (ECO_ROUND=kept); the whole-block route of release
# 1.0 rewires every net and fails it.
# picture of the ECO's route: kept wires in grey, rewired nets in red
eco-picture:
	$(PYTHON) scripts/eco_picture.py --frozen $(FROZEN_DEF) --eco $(ECO_DEF) \
	  $(addprefix --lef ,$(filter %/fakeram_256x128.lef %/fakeram_256x64.lef %/fakeram7_128x64.lef,$(FLOW_LEFS))) \
	  --out runs/ide_tx_eco_wires.png

check-eco-wires:
	mkdir -p build/eco/reports
	$(PYTHON) eco/def_wires.py compare --frozen $(FROZEN_DEF) --eco $(ECO_DEF) $(CELL_LEF_ARGS) \
	  --routed-again $(ECO_RIPUP_NETS) --list-own build/eco/reports/rewired_own_choice.txt
	$(PYTHON) eco/def_wires.py ndr-spacing --frozen $(FROZEN_DEF) --eco $(ECO_DEF) --tech-lef $(TECH_LEF)

# The comparison passes on a Vt twin in place and a moved cell, and must
# fail on a net rewired although its cells and pins are unchanged and on a
# net left without wires; the
# spacing check passes on a new wire at twice the clock rule's spacing and
# must fail on one at the layer's own spacing.
check-eco-wires-faults:
	$(PYTHON) eco/def_wires.py compare --frozen tests/def_wires/frozen.def --eco tests/def_wires/eco_good.def
	if $(PYTHON) eco/def_wires.py compare --frozen tests/def_wires/frozen.def --eco tests/def_wires/eco_bad.def; then \
	  echo "check-eco-wires: a rewired net was not found"; exit 1; fi
	if $(PYTHON) eco/def_wires.py compare --frozen tests/def_wires/frozen.def --eco tests/def_wires/eco_open.def; then \
	  echo "check-eco-wires: a net without wires was not found"; exit 1; fi
	$(PYTHON) eco/def_wires.py ndr-spacing --frozen tests/def_wires/frozen_ndr.def --eco tests/def_wires/eco_ndr_good.def \
	  --tech-lef $(TECH_LEF)
	if $(PYTHON) eco/def_wires.py ndr-spacing --frozen tests/def_wires/frozen_ndr.def --eco tests/def_wires/eco_ndr_bad.def \
	  --tech-lef $(TECH_LEF); then echo "check-eco-wires: a wire within the clock rule's spacing was not found"; exit 1; fi
	@echo "check-eco-wires-faults: 5 passed, 0 failed"

# The router over kept wires on the platform's small example design, routed
# by the stock flow under build/study: the kept wires as the router reads
# them, with and without their non-default rule; the nets that a Vt swap
# inside the incremental global route loses; and the ECO's route on Vt swaps
# and resized cells, compared with the block's own DEF.
STUDY = build/study
STUDY_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(CURDIR)/$(STUDY) NUM_CORES=4
STUDY_DB = $(STUDY)/results/asap7/gcd/base/6_final
STUDY_RUN = STUDY_IN=$(STUDY_DB).odb openroad -no_init -no_splash -exit eco/kept_wire_study.tcl

# the router's own check of a database as it reads it (ODB=..., OUT=...)
.PHONY: router-check
router-check:
	ODB=$(ODB) OUT=$(or $(OUT),build/eco/reports/router_check.rpt) openroad -exit -no_splash eco/check_drc.tcl
	$(PYTHON) eco/drc_summary.py $(or $(OUT),build/eco/reports/router_check.rpt)

.PHONY: kept-wire-study
kept-wire-study:
	mkdir -p $(STUDY)
	[ -f $(STUDY_DB).def ] || $(STUDY_FLOW) > $(STUDY)/flow.log 2>&1
	set -o pipefail; STUDY_CASE=readback STUDY_OUT=$(STUDY)/readback_keep $(STUDY_RUN) | tee $(STUDY)/readback_keep.log | grep '^study:'
	set -o pipefail; STUDY_CASE=readback STUDY_NDR=off STUDY_OUT=$(STUDY)/readback_off $(STUDY_RUN) | tee $(STUDY)/readback_off.log | grep '^study:'
	set -o pipefail; STUDY_CASE=vtswap STUDY_OUT=$(STUDY)/vtswap $(STUDY_RUN) | tee $(STUDY)/vtswap.log | grep '^study:'
	set -o pipefail; STUDY_CASE=round STUDY_OUT=$(STUDY)/round $(STUDY_RUN) | tee $(STUDY)/round.log | grep '^eco:\|^study:'
	$(PYTHON) eco/drc_summary.py $(STUDY)/readback_keep.drc.rpt
	set -o pipefail; STUDY_CASE=readback STUDY_NDR=M1 STUDY_OUT=$(STUDY)/readback_m1 $(STUDY_RUN) | tee $(STUDY)/readback_m1.log | grep '^study:'
	set -o pipefail; STUDY_CASE=readback STUDY_NDR=M1 STUDY_EXTRACT=1 STUDY_OUT=$(STUDY)/readback_rcx $(STUDY_RUN) | tee $(STUDY)/readback_rcx.log | grep '^study:'
	grep 'Completing 100%' $(STUDY)/readback_rcx.log
	$(PYTHON) eco/def_wires.py compare --frozen $(STUDY_DB).def --eco $(STUDY)/round.def $(CELL_LEF_ARGS)
	$(PYTHON) eco/def_wires.py ndr-spacing --frozen $(STUDY_DB).def --eco $(STUDY)/round.def --tech-lef $(TECH_LEF)
	# a second round on the round's own database: its kept nets have no
	# guides, and the nets rewired over changed cells get none from the
	# incremental global route, so the round routes the block globally again
	# for them (study-6); every net is routed and no other net rewired
	set -o pipefail; STUDY_CASE=round STUDY_OUT=$(STUDY)/round_again STUDY_IN=$(STUDY)/round.odb \
	  openroad -no_init -no_splash -exit eco/kept_wire_study.tcl | tee $(STUDY)/round_again.log | grep '^eco:\|^study:'
	grep 'had no guide from the incremental global route' $(STUDY)/round_again.log
	$(PYTHON) eco/def_wires.py compare --frozen $(STUDY)/round.def --eco $(STUDY)/round_again.def $(CELL_LEF_ARGS)
	# the round's first route ended after iteration 0, then one further pass
	rm -f $(STUDY)/round_pass.nets
	set -o pipefail; STUDY_CASE=round STUDY_OUT=$(STUDY)/round_pass ECO_DRT_END_ITER=0 ECO_GUIDES_OUT=$(CURDIR)/$(STUDY)/round_pass.guide \
	  $(STUDY_RUN) | tee $(STUDY)/round_pass.log | grep '^eco:\|^study:'
	set -o pipefail; PASS_ODB=$(STUDY)/round_pass.odb PASS_DEF=$(STUDY)/round_pass.def PASS_GUIDES=$(STUDY)/round_pass.guide \
	  PASS_REPORT=$(STUDY)/round_pass.drc.rpt PASS_NUMBER=1 PASS_THREADS=4 PASS_NETS=$(STUDY)/round_pass.nets \
	  openroad -exit -no_splash eco/ripup_pass.tcl | tee $(STUDY)/round_pass1.log | grep '^pass'
	grep -q '^pass 1: 0 violations after detailed route' $(STUDY)/round_pass1.log
	if $(PYTHON) eco/def_wires.py compare --frozen $(STUDY_DB).def --eco $(STUDY)/round_pass.def $(CELL_LEF_ARGS); then \
	  echo "kept-wire-study: the nets of the further pass were not found without their list"; exit 1; fi
	$(PYTHON) eco/def_wires.py compare --frozen $(STUDY_DB).def --eco $(STUDY)/round_pass.def $(CELL_LEF_ARGS) \
	  --routed-again $(STUDY)/round_pass.nets
	# the round at 8 threads writes the same database as at 4
	set -o pipefail; STUDY_CASE=round STUDY_THREADS=8 STUDY_OUT=$(STUDY)/round_8 $(STUDY_RUN) > $(STUDY)/round_8.log 2>&1
	cmp $(STUDY)/round.odb $(STUDY)/round_8.odb
	cmp $(STUDY)/round.def $(STUDY)/round_8.def
	# the same edits with release 1.0's whole-block route (ECO_ROUTE=all)
	set -o pipefail; STUDY_CASE=round ECO_ROUTE=all STUDY_OUT=$(STUDY)/round_all $(STUDY_RUN) \
	  | tee $(STUDY)/round_all.log | grep '^eco:\|^study:'
	grep -q '^study: round .*, 0 violations, 0 nets without wires' $(STUDY)/round_all.log
	if $(PYTHON) eco/def_wires.py compare --frozen $(STUDY_DB).def --eco $(STUDY)/round_all.def $(CELL_LEF_ARGS) \
	    > $(STUDY)/round_all.compare.txt; then \
	  echo "kept-wire-study: the whole-block route kept every net's wires"; exit 1; fi
	grep -i 'kept\|rewired' $(STUDY)/round_all.compare.txt | head -20

eco-checks: check-banned check-eco-changes
	$(MAKE) check-vt ODB=$(ECO_ODB)

# The kit-update ECO on the frozen database, written as FLOW_VARIANT eco and
# finished by the flow with the updated rules. It is redone when the frozen
# block or a script of the ECO changes.
.PHONY: eco-kit eco-kit-trial eco-own-checks

# Two stamps, so that a repair round or final report that was stopped starts
# again from the first round's database: ecoround1 (edits, repair, first
# route) and ecokit (repair round, final report and GDS).
STAMP_INPUTS_ecoround1 = $(FLOW_STAMPS)/finish.sum eco/kit_update.py eco/kit_eco.tcl eco/extract_spef.tcl flow/eco_route.tcl \
  eco/def_wires.py eco/ripup_pass.tcl flow/hooks/hold_repair.tcl scripts/hold_table.tcl scripts/slew_table.tcl
STAMP_INPUTS_ecokit = $(FLOW_STAMPS)/ecoround1.sum flow/hooks/final_report.tcl
# The ECO's sessions run with nothing large beside them (the detailed route
# holds about 39 GB), so they take more threads than the flow's stages. The
# example design's round gave the same database, byte for byte, at 2, 4 and
# 8 threads (study-7; kept-wire-study compares 4 and 8); the count is pinned
# and named in the stamp all the same.
ECO_CORES ?= 12
$(FLOW_STAMPS)/ecoround1.sum: $(FLOW_STAMPS)/finish.sum
$(FLOW_STAMPS)/ecokit.sum: $(FLOW_STAMPS)/ecoround1.sum

# ECO_ROUND=kept (release 1.1) routes only the nets of changed cells over the
# kept wires of the rest, estimates the repair with the updated wire RC and
# then repairs once more on its own routed database (eco-14; runs/route_eco.rst).
# ECO_ROUND=all (release 1.0, eco-5) routes every signal net again on the
# ECO's placement.
ECO_ROUND ?= kept
# On the round over kept wires, the first detailed route may end at
# ECO_FIRST_END_ITER and ECO_RIPUP_PASSES further passes (eco/ripup_pass.tcl)
# then route again the nets named in or near a violation left, each in a
# session of its own, to iteration ECO_RIPUP_END_ITER. On the frozen block
# stitched by the tree, the first route left 253 violations at iteration 64
# (10 at its best, iterations 13 to 16) in the densest S-box rows, where
# release 1.1's round (eco-14) had reached 0; one pass follows it
# (runs/eco_margins.rst, eco-16). That route, run on to iteration 64 while
# its violations rose from iteration 17, rewired 224 kept nets by the
# router's own choice, where eco-14's, ended at iteration 10, rewired none;
# so the first route now ends at iteration 16, before the router widens its
# boxes, and the pass routes again what it leaves.
ECO_RIPUP_PASSES ?= 1
ECO_FIRST_END_ITER ?= 16
ECO_RIPUP_END_ITER ?= 64
ECO_RIPUP_MARGIN ?= 1.0
ECO_KEPT = $(filter kept,$(ECO_ROUND))
STAMP_EXTRA_ecoround1 = $(ECO_CORES) $(ECO_KEPT)$(if $(ECO_KEPT), $(ECO_RIPUP_PASSES) $(ECO_FIRST_END_ITER) $(ECO_RIPUP_END_ITER) $(ECO_RIPUP_MARGIN))
ECO_GUIDES = $(ECO_RESULTS)/eco_route.guide
ECO_RIPUP_NETS = $(ECO_RESULTS)/ripup_nets.txt

# The round over kept wires routes the changed nets around the kept wires of
# the rest, so some come out longer than the repair's estimates (eco-11: one
# net 10 ps over the 320 ps slew limit, setup +4.0 ps at SS). ECO_REPAIR_ROUND=1
# then runs the same round again on its own routed database: the frozen
# database's place is taken by the first round's (6_1_fill_round1.odb, kept
# by the ecoround1 stamp), no banned instance is left, and the repair works
# on the extracted wires of every net it does not change. Its reports go to
# build/eco/reports/repair.
ECO_REPAIR_ROUND ?= $(if $(ECO_KEPT),1,0)
STAMP_EXTRA_ecoround1 += $(ECO_REPAIR_ROUND)
STAMP_EXTRA_ecokit = $(ECO_REPAIR_ROUND)
define eco_keep_round1
	set -o pipefail; if [ "$(ECO_REPAIR_ROUND)" = 1 ]; then \
	  cp $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill_round1.odb && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill_round1.sdc && \
	  for f in $(ECO_RESULTS)/6_1_fill.odb.drc.rpt*; do [ -e "$$f" ] && mv "$$f" "$${f/6_1_fill.odb/6_1_fill_round1.odb}"; done; \
	fi; true
endef
define eco_repair_round
	set -o pipefail; if [ "$(ECO_REPAIR_ROUND)" = 1 ]; then \
	  test -f $(ECO_RESULTS)/6_1_fill_round1.odb || { echo "eco: no first-round database 6_1_fill_round1.odb"; exit 1; }; \
	  mkdir -p build/eco/reports/repair && \
	  ECO_IN=$(ECO_RESULTS)/6_1_fill_round1.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORTS=build/eco/reports/repair \
	    ECO_THREADS=$(ECO_CORES) FLOW_DONT_USE='$(FLOW_DONT_USE)' ECO_ROUTE=kept ECO_WIRE_RC=1 \
	    openroad -exit -no_splash eco/kit_eco.tcl 2>&1 | tee build/eco/reports/repair/kit_eco.log; \
	fi
endef

# the repair round alone, on the first round's database (6_1_fill_round1.odb)
.PHONY: eco-repair-round
eco-repair-round:
	$(eco_repair_round)

eco-kit: $(FLOW_STAMPS)/ecokit.done

$(FLOW_STAMPS)/ecoround1.done: $(FLOW_STAMPS)/ecoround1.sum $(FLOW_STAMPS)/finish.done
	$(PYTHON) eco/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out $(ECO_KIT)
	$(WIRE_RC_CMD)
	mkdir -p build/eco/reports
	rm -f $(ECO_GUIDES) $(ECO_RIPUP_NETS) $(ECO_RESULTS)/6_1_fill.odb.drc.rpt* $(ECO_RESULTS)/6_1_fill_round1.*
	set -o pipefail; ECO_IN=$(FROZEN_ODB) ECO_THREADS=$(ECO_CORES) FLOW_DONT_USE='$(FLOW_DONT_USE)' \
	  ECO_ROUTE=$(if $(ECO_KEPT),kept,all) ECO_WIRE_RC=$(if $(ECO_KEPT),1,0) \
	  $(if $(ECO_KEPT),ECO_DRT_END_ITER=$(ECO_FIRST_END_ITER) ECO_GUIDES_OUT=$(CURDIR)/$(ECO_GUIDES)) \
	  openroad -exit -no_splash eco/kit_eco.tcl 2>&1 | tee build/eco/reports/kit_eco.log
	touch $(ECO_RIPUP_NETS)
	set -o pipefail; for pass in $$(seq 1 $(if $(ECO_KEPT),$(ECO_RIPUP_PASSES),0)); do \
	  PASS_ODB=$(ECO_RESULTS)/6_1_fill.odb PASS_GUIDES=$(ECO_GUIDES) PASS_REPORT=$(ECO_RESULTS)/6_1_fill.odb.drc.rpt \
	    PASS_NUMBER=$$pass PASS_MARGIN=$(ECO_RIPUP_MARGIN) PASS_END_ITER=$(ECO_RIPUP_END_ITER) \
	    PASS_THREADS=$(ECO_CORES) PASS_NETS=$(ECO_RIPUP_NETS) \
	    openroad -exit -no_splash eco/ripup_pass.tcl 2>&1 | tee build/eco/reports/ripup_pass$$pass.log || exit 1; \
	done
	$(eco_keep_round1)
	touch $@

$(FLOW_STAMPS)/ecokit.done: $(FLOW_STAMPS)/ecokit.sum $(FLOW_STAMPS)/ecoround1.done
	$(eco_repair_round)
	$(eco_finish)
	touch $@

# the flow's final report and GDS of the ECO database (6_1_fill.odb)
define eco_finish
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco RCX_RULES=$(CURDIR)/$(ECO_KIT)/rcx_patterns_updated.rules \
	  LAYER_PARASITICS_FILE=$(CURDIR)/$(ECO_KIT)/setRC_updated.tcl \
	  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/hooks/final_report.tcl do-6_report do-gds
endef

.PHONY: eco-finish
eco-finish:
	$(eco_finish)

# edits and repair only, with an unrouted database under build/eco/trial
eco-kit-trial: kit-update
	$(WIRE_RC_CMD)
	set -o pipefail; ECO_IN=$(FROZEN_ODB) ECO_SKIP_ROUTE=1 ECO_THREADS=$(ECO_CORES) FLOW_DONT_USE='$(FLOW_DONT_USE)' \
	  ECO_WIRE_RC=$(if $(filter kept,$(ECO_ROUND)),1,0) \
	  openroad -exit -no_splash eco/kit_eco.tcl 2>&1 | tee build/eco/trial/kit_eco.log

# own checks on the ECO database, with its parasitics from the updated rules
# The round-path reserve is a figure at freeze, which the update spends, so
# it is not judged here. On the round over kept wires, the kept and rewired
# nets are checked against the frozen final DEF too (check-eco-wires).
ECO_SPEF_SLOW = $(ECO_SIGNOFF_OUT)/parasitics/SS.spef
ECO_SPEF_FAST = $(ECO_SIGNOFF_OUT)/parasitics/FF.spef

# ECO_CLOCK_CHECK=0 leaves out the clock check, for a run beside the sign-off
# run that writes the parasitics it reads.
ECO_CLOCK_CHECK ?= 1

eco-own-checks: check-banned check-eco-changes $(if $(ECO_KEPT),check-eco-wires)
	$(MAKE) -k check-vt scan-shift $(if $(filter 1,$(ECO_CLOCK_CHECK)),clock-check) floorplan-check power ODB=$(ECO_ODB) \
	  SPEF=$(ECO_RESULTS)/6_final.spef CLOCK_SPEF_SLOW=$(ECO_SPEF_SLOW) CLOCK_SPEF_FAST=$(ECO_SPEF_FAST) \
	  POWER_BUILD=build/power-eco
