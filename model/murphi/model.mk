# ----------------------------------------------------------------------------
# model.mk : rumur runs of the crossbar and pipeline models
# ----------------------------------------------------------------------------

MODEL_DIR     := model/murphi
MODEL_BUILD   := $(BUILD)/murphi
MODELS        := lsa_xbar lsa_pipe
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# The verifier exits 1 on an error. A run cut off by the time-out, or a log
# without the closing verdict, fails as well.
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 -E '^(Status|State Space Explored):' $(MODEL_BUILD)/$$name.log | grep -v -E '^(--)?$$'; \
	  if [ $$status -ne 0 ]; then echo "model $$name FAILED (exit $$status)"; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || { echo "model $$name FAILED (no verdict)"; exit 1; }; \
	done
