# -----------------------------------------------------------------------------
# model.mk
# Murphi models of the reorder window
# -----------------------------------------------------------------------------

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --pack-state off
MODELS        := window_protocol window_pipeline

.PHONY: model model-variants

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

$(MODEL_DIR):
	mkdir -p $@

# Both models include window_rules.m, so they go through the C preprocessor.
$(MODEL_DIR)/%.m: model/%.m model/window_rules.m | $(MODEL_DIR)
	cpp -x c -P -traditional-cpp -I model $< > $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Models, which must pass
# -----------------------------------------------------------------------------

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .bin,$(MODELS)))
	@for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.bin > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "$$name: FAIL (exit $$status after $$seconds s), see $$log"; \
	    exit 1; \
	  fi; \
	  echo "$$name: $$(grep -E '^[[:space:]]+[0-9]+ states' $$log | tr -s ' \t' ' ') wall $$seconds s"; \
	done

# -----------------------------------------------------------------------------
# Variants, each of which must find its counterexample
# -----------------------------------------------------------------------------

# name, model, constant, value, expected error
define model_variant
$(MODEL_DIR)/$(1).m: $(MODEL_DIR)/$(2).m
	sed -E 's/^( +$(3) +:).*;/\1 $(4);/' $$< > $$@
	grep -Eq '^ +$(3) +: $(4);' $$@

$(MODEL_DIR)/$(1).check: $(MODEL_DIR)/$(1).bin
	@status=0; \
	timeout $(MODEL_TIMEOUT) $$< > $(MODEL_DIR)/$(1).log 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 1 ] || ! grep -q "$(5)" $(MODEL_DIR)/$(1).log; then \
	  echo "$(1): counterexample not found (exit $$$$status), see $(MODEL_DIR)/$(1).log"; \
	  exit 1; \
	fi
	@echo "$(1): $(5)"

MODEL_VARIANTS += $(MODEL_DIR)/$(1).check
endef

$(eval $(call model_variant,variant_banked_tick,window_protocol,BANKED_TICK,true,timeout before its period))
$(eval $(call model_variant,variant_strict_duplicate,window_protocol,STRICT_DUPLICATE,true,duplicate of a number that never left))
$(eval $(call model_variant,variant_deep_reorder,window_protocol,REORDER,3,release behind the base))
$(eval $(call model_variant,variant_no_reread,window_pipeline,REREAD_ON_STALL,false,context read returns stale state))
$(eval $(call model_variant,variant_one_bypass,window_pipeline,SECOND_BYPASS,false,context read returns stale state))
$(eval $(call model_variant,variant_write_at_decision,window_pipeline,SLOT_WRITE,AT_DECISION,slot write overwrites a handle still to be read))
$(eval $(call model_variant,variant_reads_first,window_pipeline,SLOT_WRITE,READS_FIRST,slot read before its write))
$(eval $(call model_variant,variant_pipeline_banked_tick,window_pipeline,BANKED_TICK,true,timeout before its period))

.PHONY: $(MODEL_VARIANTS)

model-variants: $(MODEL_VARIANTS)
