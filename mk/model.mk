# MODEL CHECKING
# Each model must pass as written, and each of its self-test variants (one rule removed) must fail.

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16

MODEL_NAMES := sce_protocol sce_count_bank sce_zero_path
MODEL_VARIANTS := sce_protocol.DROP_INTERLOCK sce_protocol.DROP_ACK_HOLD \
                  sce_count_bank.DROP_BUFFER_COMPARE sce_count_bank.DROP_BUFFER_CAPTURE \
                  sce_zero_path.DROP_CANCEL_HANDOVER

.PHONY: model model-tool

model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).pass) \
       $(foreach variant,$(MODEL_VARIANTS),$(MODEL_DIR)/$(variant).fails)
	@echo "model: all models pass and every self-test variant fails"

model-tool:
	@command -v $(MODEL_CHECKER) >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; }
	@command -v $(MODEL_CHECKER) >/dev/null 2>&1 || { echo "model: $(MODEL_CHECKER) is not installed" >&2; exit 1; }

# Build one verifier from a model source
define model_build
	mkdir -p $(MODEL_DIR)
	$(MODEL_CHECKER) $(MODEL_RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

$(MODEL_DIR)/%.pass: model/%.m | model-tool
	$(call model_build,$*,$<)
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A4 "^State Space Explored" $(MODEL_DIR)/$*.log | grep states; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model: $* failed (exit $$status), see $(MODEL_DIR)/$*.log" >&2; exit 1; fi; \
	echo "model: $* passed in $$((end - start)) s"; touch $@

# A variant sets one DROP_ switch of its model to 1; the verifier must then report an error
define model_variant
$(MODEL_DIR)/$(1).fails: model/$(basename $(1)).m | model-tool
	mkdir -p $(MODEL_DIR)
	sed 's/^  $(subst .,,$(suffix $(1))): 0;/  $(subst .,,$(suffix $(1))): 1;/' $$< > $(MODEL_DIR)/$(1).m
	@grep -q "^  $(subst .,,$(suffix $(1))): 1;" $(MODEL_DIR)/$(1).m || { echo "model: switch $(suffix $(1)) not found" >&2; exit 1; }
	$$(call model_build,$(1),$(MODEL_DIR)/$(1).m)
	@rm -f $$@
	@timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; status=$$$$?; \
	if [ $$$$status -eq 124 ] || ! grep -q "error(s) found" $(MODEL_DIR)/$(1).log; then \
	  echo "model: variant $(1) did not fail (exit $$$$status)" >&2; exit 1; fi; \
	grep -A2 "error trace for the error" $(MODEL_DIR)/$(1).log | tail -1; \
	echo "model: variant $(1) fails as it must"; touch $$@
endef

$(foreach variant,$(MODEL_VARIANTS),$(eval $(call model_variant,$(variant))))
