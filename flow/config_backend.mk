# Settings of the stages from the clock tree on. They are kept apart from
# config.mk so that a change here reruns only those stages (flow.mk hashes
# each stage's inputs).

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# an LVT tree of strong buffers
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

include $(FLOW_DIR)/config_route.mk
