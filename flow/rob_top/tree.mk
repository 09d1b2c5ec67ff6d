# -----------------------------------------------------------------------------
# tree.mk
# Settings of the top's planned clock distribution
# -----------------------------------------------------------------------------

# The plan of the specification, section 6.2: a trunk and split to one tap
# at each slice, and from the taps a chain of delay buffers to each group.
# The settings are given to the flow on the command line of the plan's
# targets (flow/flow.mk), beside the top of record's own.
TOP_PLAN_SETTINGS = \
  PRE_CTS_TCL=$(CURDIR)/flow/scripts/cts_plan_build.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/scripts/cts_plan_finish.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/grt_plan.tcl \
  CTS_TRUNK_BUFFER=BUFx12f_ASAP7_75t_L \
  CTS_TRUNK_PITCH=60 \
  CTS_TRUNK_OFFSET=2 \
  CTS_PLAN_NEAR=75 \
  CTS_PLAN_CHAIN=8 \
  CTS_PLAN_GATE_START=3 \
  CTS_PLAN_LEAD=333 \
  CTS_PLAN_INGRESS_LEAD=35

# Lead is the slice's own mean register arrival behind its pin at SS (slice
# s10e); the chain's first length is corrected after the tree.
TOP_PLAN_SCRIPTS  = flow/rob_top/tree.mk flow/scripts/clock_plan.tcl flow/scripts/cts_plan_build.tcl \
                    flow/scripts/cts_plan_finish.tcl flow/scripts/grt_plan.tcl flow/scripts/scan_chain_ends.tcl
