# The coalescing-disable ECO on the routed database: the change written as
# gates in flow/eco/edit.tcl, its proof, placement, route and threshold-voltage
# swaps. Nothing here runs or sources flow/eco/search/.
ECO_BUILD ?= build/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_ODB ?= build/flow/results/asap7/nqe/base/6_final.odb
ECO_FROZEN_NETLIST ?= $(dir $(ECO_ODB))1_2_yosys.v
ECO_THREADS ?= 8
# the guarded detailed route starts only above this much available memory
ECO_ROUTE_MEMORY_GB ?= 25
# 0 leaves the patched nets without a global route, for a database that has none
ECO_GLOBAL_ROUTE ?= 1
# the random patterns of the comparison repeat for the same seed
ECO_SEED ?= 1
# conflict limit of each node's proof in flow/eco/prove.tcl; an undecided
# endpoint fails the patch
ECO_PROVE_CONFLICTS ?= 10000
# 1 sizes the new cells on the placement estimate, every other cell held
ECO_SIZE ?= 1
# After the route, flow/eco/swap.tcl swaps cells on failing paths to SLVT,
# the ECO's own cells first, then frozen ones, ECO_SWAP_BATCH a round, as long
# as the cells changed stay below ECO_CHANGE_PCT_MAX percent (the goal is 2).
ECO_CHANGE_PCT_MAX ?= 1.95
ECO_SWAP_ROUNDS ?= 12
ECO_SWAP_BATCH ?= 60

ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_BUILD)/results
ECO_LOGS = $(ECO_BUILD)/logs
ECO_NETLIST = $(ECO_FLOW)/results/asap7/nqe/base/1_2_yosys.v
ECO_OPENROAD = openroad -exit -no_init -no_splash -threads 1

ECO_FILES = $(if $(wildcard $(ECO_SRC)/design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(ECO_FILES)) $(ECO_SRC)/design.json
ECO_VERILOG = $(addprefix $(abspath $(ECO_SRC))/,$(filter-out rtl/clock_gate.sv,$(ECO_FILES))) $(abspath flow/clock_gate_asap7.v)

ECO_CORNERS = ss ff
ECO_PLATFORM = $(FLOW_HOME)/platforms/asap7
eco_libs_ss = $(call flow_variable,SLOW_LIB_FILES)
eco_libs_ff = $(call flow_variable,FAST_LIB_FILES)
ECO_ENV = ECO_ODB=$(ECO_ODB) ECO_NETLIST=$(ECO_NETLIST) ECO_FROZEN_NETLIST=$(ECO_FROZEN_NETLIST) \
	ECO_FROZEN_SRC=rtl ECO_SRC=$(ECO_SRC) ECO_RESULTS=$(ECO_RESULTS) ECO_THREADS=$(ECO_THREADS) \
	ECO_ROUTE_MEMORY_GB=$(ECO_ROUTE_MEMORY_GB) ECO_GLOBAL_ROUTE=$(ECO_GLOBAL_ROUTE) PLATFORM_DIR=$(ECO_PLATFORM) \
	ECO_SEED=$(ECO_SEED) ECO_PROVE_CONFLICTS=$(ECO_PROVE_CONFLICTS) ECO_SIZE=$(ECO_SIZE) ECO_DONT_USE='$(FLOW_DONT_USE)'
ECO_OUTPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds \
	$(foreach corner,$(ECO_CORNERS),$(ECO_RESULTS)/6_final_$(corner).spef $(ECO_LOGS)/3_input_$(corner).log)

.PHONY: eco eco-synth

# The patched RTL goes through the flow's own synthesis step and settings, in a
# work folder of its own.
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory NUM_CORES=$(ECO_THREADS) FLOW_BUILD=$(ECO_FLOW) FLOW_RTL='$(ECO_RTL)' VERILOG_FILES='$(ECO_VERILOG)' synth

eco: eco-synth
	$(MAKE) --no-print-directory $(ECO_OUTPUTS)
	@status=0; \
	for output in $(ECO_OUTPUTS); do \
		if [ ! -s $$output ]; then echo "eco: $$output is missing or empty"; status=1; fi; \
	done; \
	grep -h "^eco: cells\|^eco: slack" $(ECO_LOGS)/3_*.log; \
	exit $$status

# Patch, check, proof, placement, sizing and global route
$(ECO_RESULTS)/1_patch.odb: $(ECO_FLOW)/stamps/synth.done $(ECO_ODB) \
		flow/eco/netlist.tcl flow/eco/compare.tcl flow/eco/prove.tcl flow/eco/patch.tcl flow/eco/edit.tcl \
		constraints/nqe_func.sdc flow/layer_rc.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	@log=$(ECO_LOGS)/1_patch.log; \
	$(ECO_ENV) ECO_LIBS='$(eco_libs_ss)' $(ECO_OPENROAD) flow/eco/patch.tcl > $$log 2>&1; \
	status=$$?; \
	grep "^eco:" $$log; \
	if [ $$status -ne 0 ]; then tail -20 $$log; exit 1; fi

# Detailed route, fill and supplies, then threshold-voltage swaps on the
# route's own extraction (flow/eco/swap.tcl), which flow/eco/apply.tcl sets on
# the routed database. A route that stops on DRT-1231 exits with status 3; the
# pins that its log names go to 2_route_pins.txt, and the route runs again
# with their nets stripped.
ECO_LATE_ENV = $(ECO_ENV) ECO_LIBS='$(eco_libs_ss)' ECO_CHANGE_PCT_MAX=$(ECO_CHANGE_PCT_MAX) ECO_SWAP_ROUNDS=$(ECO_SWAP_ROUNDS) \
	ECO_SWAP_BATCH=$(ECO_SWAP_BATCH)
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def &: $(ECO_RESULTS)/1_patch.odb flow/eco/route.tcl flow/ndr_spacing.tcl \
		flow/eco/swap.tcl flow/eco/apply.tcl
	@rm -f $(ECO_RESULTS)/2_route_pins.txt; \
	for attempt in 1 2 3; do \
		log=$(ECO_LOGS)/2_route_$$attempt.log; \
		$(ECO_ENV) ECO_FILL_CELLS='$(call flow_variable,FILL_CELLS)' $(ECO_OPENROAD) flow/eco/route.tcl > $$log 2>&1; \
		status=$$?; \
		grep "^eco:" $$log; \
		if [ $$status -ne 3 ]; then break; fi; \
		sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log >> $(ECO_RESULTS)/2_route_pins.txt; \
		if [ ! -s $(ECO_RESULTS)/2_route_pins.txt ]; then echo "eco: DRT-1231 names no pin"; break; fi; \
	done; \
	if [ $$status -ne 0 ]; then tail -20 $$log; exit $$status; fi
	$(ECO_LATE_ENV) $(ECO_OPENROAD) flow/eco/swap.tcl > $(ECO_LOGS)/2_swap.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/2_swap.log; exit 1; }
	grep "^eco:" $(ECO_LOGS)/2_swap.log
	$(ECO_ENV) ECO_APPLY_LIST=2_swap.txt $(ECO_OPENROAD) flow/eco/apply.tcl \
		> $(ECO_LOGS)/2_swap_apply.log 2>&1 || { tail -20 $(ECO_LOGS)/2_swap_apply.log; exit 1; }
	grep "^eco:" $(ECO_LOGS)/2_swap_apply.log

# GDS by the flow's own merge step, from a variant of the ECO work folder
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	@mkdir -p $(ECO_FLOW)/results/asap7/nqe/eco $(ECO_FLOW)/logs/asap7/nqe/eco
	cp $< $(ECO_FLOW)/results/asap7/nqe/eco/6_final.def
	$(ORFS_MAKE) NUM_CORES=$(ECO_THREADS) WORK_HOME=$(abspath $(ECO_FLOW)) FLOW_VARIANT=eco do-gds
	cp $(ECO_FLOW)/results/asap7/nqe/eco/6_final.gds $@

# parasitics and slack, before and after, one corner a session
$(ECO_RESULTS)/6_final_%.spef: $(ECO_RESULTS)/6_final.odb flow/eco/report.tcl
	$(ECO_ENV) ECO_LIBS='$(eco_libs_$*)' ECO_CORNER=$* ECO_STAGE=after ECO_REPORT_ODB=$< ECO_SPEF=$@ \
	ECO_SNAPSHOT=$(ECO_RESULTS)/0_cells.txt $(ECO_OPENROAD) flow/eco/report.tcl > $(ECO_LOGS)/3_final_$*.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/3_final_$*.log; exit 1; }

$(ECO_LOGS)/3_input_%.log: $(ECO_ODB) flow/eco/report.tcl
	@mkdir -p $(ECO_BUILD)/work $(ECO_LOGS)
	$(ECO_ENV) ECO_LIBS='$(eco_libs_$*)' ECO_CORNER=$* ECO_STAGE=before ECO_REPORT_ODB=$< \
	ECO_SPEF=$(ECO_BUILD)/work/input_$*.spef $(ECO_OPENROAD) flow/eco/report.tcl > $@.tmp 2>&1 \
		|| { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
