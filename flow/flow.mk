FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS with '=', so it is given here on the command line.
# DFFHQx4 has no scan twin. Synthesis maps to LVT and RVT only, because ABC
# would otherwise take SLVT for nearly every gate; repair swaps to SLVT where a path needs it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

FLOW_RTL ?= $(wildcard rtl/*.sv rtl/*/*.sv) design.json
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/nqe/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	NUM_CORES=$(NUM_CORES)
ORFS = $(ORFS_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)'

STAGE_INPUTS_synth = $(FLOW_RTL) flow/config.mk flow/flow.mk flow/clock_gate_asap7.v constraints/nqe_func.sdc
STAGE_INPUTS_floorplan = flow/die.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
STAGE_INPUTS_place = flow/scan_stitch.tcl flow/supplies.tcl

.PHONY: synth floorplan gpl place check-floorplan test-check-floorplan flow-picture FORCE

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
gpl: $(FLOW_STAMPS)/gpl.done
place: $(FLOW_STAMPS)/place.done

# A hash is rewritten only when the content of its stage's inputs changes, so a
# fresh checkout with new dates reruns nothing.
$(FLOW_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS_MAKE) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/gpl.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# setup repair on the legal placement, which then stands as 3_place for the clock tree
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	touch $@

# CI runs it after gpl with CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) FLOW_RESULTS=$(FLOW_RESULTS) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

flow-picture: $(FLOW_STAMPS)/place.done
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -exit -no_init -no_splash scripts/layout_picture.tcl

test-check-floorplan: $(FLOW_STAMPS)/place.done
	FLOW_RESULTS=$(FLOW_RESULTS) tests/floorplan/check_refuses_moved_pin.sh
