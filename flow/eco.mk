# coalescing-disable ECO on the routed database
ECO_BUILD ?= build/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_ODB ?= build/flow/results/asap7/nqe/base/6_final.odb
ECO_FROZEN_NETLIST ?= $(dir $(ECO_ODB))1_2_yosys.v
ECO_THREADS ?= 8
# the guarded detailed route starts only above this much available memory
ECO_ROUTE_MEMORY_GB ?= 25
# 0 leaves the patched nets without a global route, for a database that has none
ECO_GLOBAL_ROUTE ?= 1
# The change as gates written by hand (flow/eco/edit.tcl): each vector's count
# and timer registers are cleared at their D pins and its pending bit set
# there. Empty runs the substitution search of flow/eco/compare.tcl instead,
# which rebuilt the counters' next state in the kept room and missed setup
# by 67.6 ps at SS on r23's layout (r26, r27).
ECO_EDIT ?= flow/eco/edit.tcl
# the random patterns of the comparison repeat for the same seed
ECO_SEED ?= 1
# With the timing bound on, the substitution search admits a source whose
# estimated arrival, plus one gate stage for each gate added, meets the
# target's required time at SS less the margin. A copied gate also counts one
# stage. It is off, because on 4_cts.odb it mended 85 of 779 endpoints in
# 600 s and the copies took the change to 4.24% of cells (r22).
ECO_TIMING_BOUND ?= 0
ECO_STAGE_PS ?= 30
ECO_SETUP_MARGIN_PS ?= 40
# Endpoints that the search has not mended after this many flipped nets get
# their cones copied. A bound in seconds ended r24's search at 13
# substitutions on a busy machine where it had reached 79 on an idle one;
# that search mended all 779 endpoints after 2,363 flips (722 s).
ECO_SEARCH_FLIPS ?= 4000
# conflict limit of each node's proof in flow/eco/prove.tcl; an undecided
# endpoint counts as differing and has its cone copied
ECO_PROVE_CONFLICTS ?= 10000
# 1 sizes the new cells on the placement estimate, every other cell held
ECO_SIZE ?= 1
# at most this many cells of the routed database take their SLVT twin on the
# placement estimate, which reads a routed database 20 ps or more too slow;
# the hand edit leaves the swaps to flow/eco/swap.tcl on the route's extraction
ECO_SWAP_LIMIT ?= $(if $(ECO_EDIT),0,800)
# After the route, flow/eco/swap.tcl swaps cells on failing paths to SLVT,
# the ECO's own cells first, then frozen ones, ECO_SWAP_BATCH a round, as long
# as the cells changed stay below ECO_CHANGE_PCT_MAX percent (the goal is 2).
ECO_CHANGE_PCT_MAX ?= 1.95
ECO_SWAP_ROUNDS ?= 12
ECO_SWAP_BATCH ?= 60
# the patch's swaps on cells with more setup slack than this on the route's
# extraction go back to the frozen master before the swap rounds
ECO_REVERT_SLACK_PS ?= 40
# After the first route, flow/eco/upsize.tcl takes the patch's swaps back and
# gives cells on failing paths whose stage takes more than ECO_UPSIZE_DELAY_PS,
# then drivers of nets over the slew limit, a larger drive that fits in
# place (for the latter, one that brings its loads' slew under
# ECO_UPSIZE_SLEW_PS), at most ECO_UPSIZE_LIMIT of them; their nets are
# routed again.
# It is off (0): on r25's route, choices judged by the slack at the cell's own
# output took setup from -341.6 to -587.7 ps at 157 cells, since a larger
# cell loads its driver, and choices judged by the total negative slack took
# about 30 s a trial (r26). Neither was routed.
ECO_UPSIZE_DELAY_PS ?= 60
ECO_UPSIZE_SLEW_PS ?= 300
ECO_UPSIZE_LIMIT ?= 0
# nets of more pins than this do not pull a new cell towards their cells
ECO_PLACE_FANOUT ?= 24
# the share of each bin of the room (4 rows by 2 um) that new cells may take
# at the start, after the old cells in it
ECO_ROOM_DENSITY ?= 0.6
# the buffer that gives the new flops their scan enable
ECO_SCAN_ENABLE_BUFFER ?= BUFx4_ASAP7_75t_R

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
ECO_ENV = ECO_EDIT=$(ECO_EDIT) ECO_ODB=$(ECO_ODB) ECO_NETLIST=$(ECO_NETLIST) ECO_FROZEN_NETLIST=$(ECO_FROZEN_NETLIST) \
	ECO_FROZEN_SRC=rtl ECO_SRC=$(ECO_SRC) ECO_RESULTS=$(ECO_RESULTS) ECO_THREADS=$(ECO_THREADS) \
	ECO_ROUTE_MEMORY_GB=$(ECO_ROUTE_MEMORY_GB) ECO_GLOBAL_ROUTE=$(ECO_GLOBAL_ROUTE) PLATFORM_DIR=$(ECO_PLATFORM) \
	ECO_SEED=$(ECO_SEED) ECO_TIMING_BOUND=$(ECO_TIMING_BOUND) ECO_STAGE_PS=$(ECO_STAGE_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
	ECO_SEARCH_FLIPS=$(ECO_SEARCH_FLIPS) ECO_PROVE_CONFLICTS=$(ECO_PROVE_CONFLICTS) ECO_SCAN_ENABLE_BUFFER=$(ECO_SCAN_ENABLE_BUFFER) \
	ECO_SIZE=$(ECO_SIZE) ECO_SWAP_LIMIT=$(ECO_SWAP_LIMIT) ECO_PLACE_FANOUT=$(ECO_PLACE_FANOUT) ECO_ROOM_DENSITY=$(ECO_ROOM_DENSITY) ECO_DONT_USE='$(FLOW_DONT_USE)' \
	ECO_INPUT_SPEF=$(ECO_BUILD)/work/input_ss.spef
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

# Patch, proof, placement in the kept room and global route. A patch whose
# check on fresh patterns finds endpoints still wrong exits with status 3; they
# go to 1_patch_copy.txt, and the patch runs again from the routed database
# with their cones copied. A patch whose proof leaves endpoints exits with
# status 3 too, with the counterexamples for them in 1_patch_patterns.txt,
# which the next attempt draws (and with the endpoints that have none in
# 1_patch_copy.txt). The report of the input at SS comes first, since its
# SPEF gives the search its timing windows on a routed database.
$(ECO_RESULTS)/1_patch.odb: $(ECO_FLOW)/stamps/synth.done $(ECO_ODB) $(ECO_LOGS)/3_input_ss.log \
		flow/eco/netlist.tcl flow/eco/compare.tcl flow/eco/prove.tcl flow/eco/counterexample.py flow/eco/place.tcl flow/eco/patch.tcl constraints/nqe_func.sdc flow/layer_rc.tcl \
		$(ECO_EDIT)
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/1_patch_copy.txt $(ECO_RESULTS)/1_patch_unshared.txt $(ECO_RESULTS)/1_patch_patterns.txt
	@for attempt in 1 2 3 4; do \
		log=$(ECO_LOGS)/1_patch_$$attempt.log; \
		$(ECO_ENV) ECO_LIBS='$(eco_libs_ss)' $(ECO_OPENROAD) flow/eco/patch.tcl > $$log 2>&1; \
		status=$$?; \
		grep "^eco:" $$log; \
		if [ $$status -ne 3 ]; then break; fi; \
		cat $(ECO_RESULTS)/1_patch_differs.txt >> $(ECO_RESULTS)/1_patch_copy.txt; \
	done; \
	if [ $$status -ne 0 ]; then tail -20 $$log; exit 1; fi; \
	cp $$log $(ECO_LOGS)/1_patch.log

# Detailed route, fill and supplies; then larger drives on the failing paths
# (flow/eco/upsize.tcl) and a second route of their nets; then
# threshold-voltage swaps on the route's own extraction (flow/eco/swap.tcl).
# A route that stops on DRT-1231 exits with status 3; the pins that its log
# names go to 2_route_pins.txt, and the route runs again with their nets
# stripped.
define eco_route
rm -f $(ECO_RESULTS)/2_route_pins.txt; \
	for attempt in 1 2 3; do \
		log=$(ECO_LOGS)/2_$(1)_$$attempt.log; \
		$(ECO_ENV) ECO_ROUTE_INPUT=$(2) ECO_FILL_CELLS='$(call flow_variable,FILL_CELLS)' $(ECO_OPENROAD) flow/eco/route.tcl \
			> $$log 2>&1; \
		status=$$?; \
		grep "^eco:" $$log; \
		if [ $$status -ne 3 ]; then break; fi; \
		sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log >> $(ECO_RESULTS)/2_route_pins.txt; \
		if [ ! -s $(ECO_RESULTS)/2_route_pins.txt ]; then echo "eco: DRT-1231 names no pin"; break; fi; \
	done; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_LOGS)/2_$(1)_$$attempt.log; exit $$status; fi
endef
ECO_LATE_ENV = $(ECO_ENV) ECO_LIBS='$(eco_libs_ss)' ECO_CHANGE_PCT_MAX=$(ECO_CHANGE_PCT_MAX) ECO_SWAP_ROUNDS=$(ECO_SWAP_ROUNDS) \
	ECO_SWAP_BATCH=$(ECO_SWAP_BATCH) ECO_REVERT_SLACK_PS=$(ECO_REVERT_SLACK_PS) \
	ECO_UPSIZE_DELAY_PS=$(ECO_UPSIZE_DELAY_PS) ECO_UPSIZE_SLEW_PS=$(ECO_UPSIZE_SLEW_PS) ECO_UPSIZE_LIMIT=$(ECO_UPSIZE_LIMIT)
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def &: $(ECO_RESULTS)/1_patch.odb flow/eco/route.tcl flow/ndr_spacing.tcl \
		flow/eco/upsize.tcl flow/eco/swap.tcl flow/eco/apply.tcl
	$(call eco_route,route,1_patch.odb)
	rm -f $(ECO_RESULTS)/2_upsize.txt
	if [ $(ECO_UPSIZE_LIMIT) -gt 0 ]; then \
		$(ECO_LATE_ENV) $(ECO_OPENROAD) flow/eco/upsize.tcl > $(ECO_LOGS)/2_upsize.log 2>&1 \
			|| { tail -20 $(ECO_LOGS)/2_upsize.log; exit 1; }; \
		grep "^eco:" $(ECO_LOGS)/2_upsize.log; \
	fi
	if [ -s $(ECO_RESULTS)/2_upsize.txt ]; then \
		$(ECO_ENV) ECO_APPLY_INPUT=6_final.odb ECO_APPLY_LIST=2_upsize.txt ECO_APPLY_REROUTE=1 $(ECO_OPENROAD) flow/eco/apply.tcl \
			> $(ECO_LOGS)/2_upsize_apply.log 2>&1 || { tail -20 $(ECO_LOGS)/2_upsize_apply.log; exit 1; }; \
		grep "^eco:" $(ECO_LOGS)/2_upsize_apply.log; \
	fi
	if [ -s $(ECO_RESULTS)/2_upsize.txt ]; then $(call eco_route,reroute,2_upsize.odb); fi
	$(ECO_LATE_ENV) $(ECO_OPENROAD) flow/eco/swap.tcl > $(ECO_LOGS)/2_swap.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/2_swap.log; exit 1; }
	grep "^eco:" $(ECO_LOGS)/2_swap.log
	$(ECO_ENV) ECO_APPLY_INPUT=6_final.odb ECO_APPLY_LIST=2_swap.txt ECO_APPLY_REROUTE=0 $(ECO_OPENROAD) flow/eco/apply.tcl \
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
