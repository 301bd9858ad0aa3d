# Clock trim: SLVT twins for the clock cells that drive the latest sinks, on
# the fixed route's extraction (flow/clock_trim.tcl). The skew target is read
# on the functional constraints, whose 5% late derate the own clock check
# leaves out, so 80 ps here is 76 ps there. On r28's fixed database 65 swaps
# took that check's skew at SS from 84.2 to 73.3 ps, with setup +3.1 ps at SS
# and hold +5.7 ps at FF, each corner alone.
CLOCK_TRIM_SKEW_PS ?= 80
CLOCK_TRIM_SETUP_PS ?= 5
CLOCK_TRIM_HOLD_PS ?= 3
STAGE_INPUTS_trim = flow/trim.mk flow/clock_trim.tcl flow/post_route_common.tcl flow/post_route_extract.tcl

.PHONY: trim
trim: $(FLOW_STAMPS)/trim.done

$(FLOW_STAMPS)/trim.done: $(FLOW_STAMPS)/trim.hash $(FLOW_STAMPS)/fix.done
	$(POST_ROUTE_RUN) RUN_SCRIPT=$(abspath flow/clock_trim.tcl) RUN_LOG_NAME_STEM=5_7_1_trim \
		CLOCK_TRIM_INPUT=5_6_swap.odb CLOCK_TRIM_OUTPUT=5_7_trim.odb POST_ROUTE_SPEF=$(abspath $(FLOW_RESULTS))/5_6_swapped.spef \
		CLOCK_TRIM_SKEW_PS=$(CLOCK_TRIM_SKEW_PS) CLOCK_TRIM_SETUP_PS=$(CLOCK_TRIM_SETUP_PS) CLOCK_TRIM_HOLD_PS=$(CLOCK_TRIM_HOLD_PS) > /dev/null
	grep -h "^trim:\|^post_route:" $(POST_ROUTE_LOGS)/5_7_1_trim.log
	$(POST_ROUTE_RUN) RUN_SCRIPT=$(abspath flow/post_route_extract.tcl) RUN_LOG_NAME_STEM=5_7_2_extract \
		POST_ROUTE_ODB=5_7_trim.odb POST_ROUTE_SPEF=$(abspath $(FLOW_RESULTS))/5_7_trimmed.spef \
		POST_ROUTE_LABEL="after trim" > /dev/null
	grep -h "^post_route:" $(POST_ROUTE_LOGS)/5_7_2_extract.log
	cp $(FLOW_RESULTS)/5_7_trim.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

# the final stage finishes the trimmed database
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/trim.done
