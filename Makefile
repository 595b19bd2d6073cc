SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/ide_tx.toml
JOBS ?= 8

.PHONY: all ci bench cases check-model model signoff-function lint xcheck check-vt scan-shift clock-check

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

ci: check-model xcheck signoff-function ci-flow
	@echo "ci: 4 passed, 0 failed"
