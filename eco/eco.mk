ECO_SRC ?= build/eco/src
ECO_TEST ?= build/eco-test
ECO_PATCHES := eco/coalescing_disable_rtl.patch eco/coalescing_disable_bench.patch eco/coalescing_disable_model.patch
ECO_APPLY = patch -p1 -s --fuzz=0 --no-backup-if-mismatch
ECO_VERILATOR = $(BENCH_VERILATOR)
ECO_RUN = +test=coalescing_disable +period_ns=1.111

.PHONY: eco-rtl eco-test

# the committed tree with the change on top
define eco_copy
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	set -o pipefail; git archive HEAD | tar -x -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do $(ECO_APPLY) -d $(ECO_SRC) < $$file || exit 1; done
	$(PYTHON) eco/design_json.py $(ECO_SRC)
endef

eco-rtl:
	$(eco_copy)

$(ECO_SRC)/design.json: $(ECO_PATCHES) eco/design_json.py
	$(eco_copy)

# build one tree's bench and run the new test on it
define eco_bench
	mkdir -p $(ECO_TEST)/$(1)
	$(ECO_VERILATOR) --Mdir $(ECO_TEST)/$(1)/obj -o bench -I$(2)/tb $(2)/rtl/macros/*.sv \
		$$($(PYTHON) eco/design_json.py $(2) --sources) > $(ECO_TEST)/$(1)/build.log 2>&1
	$(ECO_TEST)/$(1)/obj/bench $(ECO_RUN) > $(ECO_TEST)/$(1)/run.log 2>&1 || true
endef

# the new test must fail on the frozen RTL with the new bench, and pass once
# the RTL patch is in
eco-test: eco-rtl
	rm -rf $(ECO_TEST)/frozen $(ECO_TEST)/patched
	mkdir -p $(ECO_TEST)/frozen/src
	set -o pipefail; git archive HEAD | tar -x -C $(ECO_TEST)/frozen/src
	$(ECO_APPLY) -d $(ECO_TEST)/frozen/src < eco/coalescing_disable_bench.patch
	$(call eco_bench,frozen,$(ECO_TEST)/frozen/src)
	$(call eco_bench,patched,$(ECO_SRC))
	$(PYTHON) -m pytest -q $(ECO_SRC)/tests/model
	grep -q '^BENCH FAIL' $(ECO_TEST)/frozen/run.log
	! grep -q '^BENCH PASS' $(ECO_TEST)/frozen/run.log
	grep -q '^BENCH PASS' $(ECO_TEST)/patched/run.log
	! grep -q '^BENCH FAIL' $(ECO_TEST)/patched/run.log
	@echo "new test: fails on the frozen RTL ($$(grep -c '^BENCH FAIL' $(ECO_TEST)/frozen/run.log) BENCH FAIL lines), passes on the patched RTL"
