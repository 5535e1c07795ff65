SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
CONFIG := signoff/cdeq_engine.toml

.PHONY: all rtl model cases bench unit proof gap-proof gate-checks lock early floorplan-checks ci signoff

all: place

rtl:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Irtl tb/unit/core_lint.vlt $$($(PYTHON) scripts/design_files.py) rtl/models/*.sv --top-module cdeq_engine

model:
	$(PYTHON) model/check_model.py
	model/check_twiddle_rom.sh
	model/check_bad_inputs.sh

cases:
	$(PYTHON) model/make_cases.py
	git diff --exit-code -- tests/cases

proof:
	$(PYTHON) scripts/bank_proof.py

# equivalence of the one pass_sequencer mutant that no run can show; about
# half an hour of model checking, so make signoff runs it and CI does not
gap-proof:
	scripts/gap_pass_proof.sh
	tests/bad/gap_pass_proof_bad.sh

# the bench with the clock-gate checks, which watch cells inside the design
gate-checks:
	BENCH_GATE_CHECKS=1 BENCH_WORK=$(CURDIR)/build/gate-checks tb/run_bench.sh
	BENCH_BAD_WORK=$(CURDIR)/build/gate-checks-bad tests/bad/clock_gate_valid_reset.sh

bench:
	tb/run_bench.sh

unit:
	BUTTERFLY_SIMULATORS=verilator tb/unit/run_butterfly.sh build/unit/butterfly
	CONFIG_WORK=$(CURDIR)/build/unit/config tb/unit/run_config.sh

lock:
	signoff lock

-include flow/flow.mk
include scripts/checks.mk

early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff-early

floorplan-checks: check-floorplan
	tests/bad/check_floorplan_broken.sh

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh
