MODEL_SRC     ?= murphi
MODEL_DIR     ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES   := retry_link retry_pipe
MODEL_CFLAGS  := -O2 -mcx16 -pthread

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $<

# A verifier that stops early, errs or runs past the limit leaves no log.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	@rm -f $@
	@echo "model: checking $*, at most $(MODEL_TIMEOUT) s"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  sed -n '/error trace/,/End of the error trace/p' $@.run | head -200; \
	  echo "model: $* failed, see $@.run"; exit 1; \
	fi
	@grep -A2 "State Space Explored" $@.run | tail -1
	@mv $@.run $@

ESTIMATE_DIR     ?= build/estimates
ESTIMATE_WORKERS ?= 2
ESTIMATE_FLAGS   ?= --whole-tile

# Pool and window estimates, not a check. Stop times span a whole tile cycle.
# The defaults model the current RTL. ESTIMATE_FLAGS="--whole-tile --narrow
# --shared-segments --tile-queue-depth 11" models the lists and queue that the
# plan keeps, and "--whole-tile --quick" runs the quoted lines only.
.PHONY: estimates
estimates:
	python3 model/estimate.py --output $(ESTIMATE_DIR) --workers $(ESTIMATE_WORKERS) $(ESTIMATE_FLAGS)
