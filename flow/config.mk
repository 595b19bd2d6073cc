FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = ide_tx
export DESIGN_NICKNAME = ide_tx
export PLATFORM = asap7

# sources
RTL_FILES = $(PROJECT_DIR)/rtl/ide_pkg.sv $(filter-out %/ide_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES ?= $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang

# constraints
# The flow reads the functional SDC with scan_en and scan_mode left free.
export SDC_FILE = $(FLOW_DIR)/ide_tx_func.sdc
export FUNC_SDC = $(FLOW_DIR)/ide_tx_func.sdc
export FLOW_SCAN_FREE = 1

# macros
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stock metrics reports take minutes a stage at this size.
export SKIP_REPORT_METRICS = 1

# settings by stage
include $(FLOW_DIR)/stages/synth.mk
include $(FLOW_DIR)/stages/floorplan.mk
include $(FLOW_DIR)/stages/place.mk
include $(FLOW_DIR)/stages/cts.mk
include $(FLOW_DIR)/stages/route.mk
