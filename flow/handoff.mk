# -----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both revisions and report excerpts
# -----------------------------------------------------------------------------

# The hand-off is built from the routed databases as they stand and builds
# none of them; a missing one fails its revision. HANDOFF_DIR may point
# outside the shared build folder.
HANDOFF_DIR      ?= $(CURDIR)/build/handoff
HANDOFF_THREADS  ?= 4

.PHONY: handoff handoff-base handoff-slide report-excerpts

handoff: handoff-base handoff-slide

handoff-base handoff-slide: handoff-%:
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) \
	  bash scripts/handoff.sh $*

# -----------------------------------------------------------------------------
# Report excerpts
# -----------------------------------------------------------------------------

EXCERPTS_DIR     ?= runs/reports
EXCERPTS_FROM    ?= $(BUILD)/signoff/rob_slice $(BUILD)/signoff/rob_top

report-excerpts:
	python3 scripts/report_excerpts.py --out $(EXCERPTS_DIR) $(EXCERPTS_FROM)
