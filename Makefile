SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/nqe.toml
SIGNOFF_BUILD ?= build/signoff-runs
# a whole run writes its figures to runs/signoff.csv; a release run
# (--release) compares its figures with that record, so it runs after it
SIGNOFF_FLAGS ?= --record
PYTHON ?= python3

.PHONY: all bench bench-faults mutants coverage early ci signoff signoff-only eco-signoff model-test help

all: place

include flow/flow.mk
include flow/fix.mk
include flow/trim.mk
-include model/model.mk
-include scripts/checks.mk
-include flow/views.mk
-include flow/eco.mk
-include eco/eco.mk

# function checks
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_BUILD)/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_BUILD)/mutants

# the bench built by Verilator alone on a copy of the tree; unoptimised C++
# builds in a quarter of the time, and a run still takes a second
BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module nqe_tb \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# each one-line RTL fault in tests/cases/bench/ must make its run fail
bench-faults:
	BENCH_VERILATOR='$(BENCH_VERILATOR)' PYTHON=$(PYTHON) bash tests/bench/run_faults.sh

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_BUILD)/coverage

# constraints and taps on the placed database
early: gpl
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_BUILD)/early

# the whole sign-off on the routed design, then the project's own checks; a
# fresh checkout builds everything from synthesis to GDS first. The ECO and its
# sign-off run beside the frozen design's, since neither reads the other's
# results.
signoff: final
	@mkdir -p $(SIGNOFF_BUILD)
	$(MAKE) signoff-only > $(SIGNOFF_BUILD)/signoff-only.log 2>&1 & frozen=$$!; \
	$(MAKE) eco-signoff > $(SIGNOFF_BUILD)/eco-signoff.log 2>&1 & eco=$$!; \
	status=0; \
	wait $$frozen || status=1; \
	wait $$eco || status=1; \
	tail -n 5 $(SIGNOFF_BUILD)/signoff-only.log $(SIGNOFF_BUILD)/eco-signoff.log; \
	exit $$status

signoff-only:
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks RESET_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	exit $$status

# the coalescing-disable ECO on the routed database, its own sign-off (with
# its own row in runs/signoff.csv) and the project's checks that read the
# layout (the floorplan is the frozen one's)
ECO_SIGNOFF_CONFIG = signoff/nqe_eco.toml
eco-signoff: eco
	status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k check-vt check-clock check-scan check-reset CHECK_RESULTS=$(ECO_RESULTS) CHECK_WORK=build/checks-eco \
		CHECK_SPEF_slow=$(ECO_RESULTS)/6_final_ss.spef CHECK_SPEF_fast=$(ECO_RESULTS)/6_final_ff.spef \
		RESET_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	exit $$status

model-test:
	$(PYTHON) -m pytest -q tests/model

ci:
	bash scripts/ci.sh
