# -----------------------------------------------------------------------------
# loop.mk
# Window-update loop slack of the routed slice
# -----------------------------------------------------------------------------

# Slice sign-off folder and the slack that the loop keeps for the slide ECO
LOOP_SIGNOFF   ?= $(BUILD)/signoff/rob_slice
LOOP_MARGIN_PS ?= 60

.PHONY: loop-slack loop-slack-selftest

loop-slack:
	LOOP_SIGNOFF=$(LOOP_SIGNOFF) LOOP_MARGIN_PS=$(LOOP_MARGIN_PS) \
	  timeout 1800 sta -no_splash -threads 2 -exit scripts/loop_slack.tcl

loop-slack-selftest:
	bash scripts/loop_slack_selftest.sh $(LOOP_SIGNOFF)
