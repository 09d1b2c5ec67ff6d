# -----------------------------------------------------------------------------
# tree.mk
# Top clock distribution settings
# -----------------------------------------------------------------------------

# The plan of the specification, section 6.2: a trunk and split to one tap
# at each slice, and from the taps a chain of delay buffers to each group.
export PRE_CTS_TCL           = $(FLOW_DIR)/scripts/cts_plan_build.tcl
export POST_CTS_TCL          = $(FLOW_DIR)/scripts/cts_plan_finish.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/grt_plan.tcl

export CTS_TRUNK_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_TRUNK_PITCH       = 60
export CTS_TRUNK_OFFSET      = 2

# Feeder registers within this distance of their slice's pin, or of their
# landing buffer, are clocked with it.
export CTS_PLAN_NEAR         = 75

# The slice's own mean register arrival behind its pin at SS (slice s10e).
# The chains start at CTS_PLAN_CHAIN buffers and are corrected after the
# tree; gates start CTS_PLAN_GATE_START nodes up their chain.
export CTS_PLAN_LEAD         = 333

# Port skew counts from the mean arrival of every core_clk register of the
# top, which the ingress registers (about 3% of them) hardly move; with a
# lead of 35 ps the earliest ingress register of t24 was 76.4 ps ahead of
# that mean against 55.6 ps. A lead of 5 ps leaves the ingress spread
# inside the limit, and input hold takes the difference in delay cells.
export CTS_PLAN_INGRESS_LEAD = 5
export CTS_PLAN_CHAIN        = 8
export CTS_PLAN_GATE_START   = 3
