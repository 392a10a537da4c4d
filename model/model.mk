# MODEL CHECKING
MODEL_BUILD   := build/model
MODEL_NAMES   := plp_protocol plp_rmw
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

$(MODEL_BUILD)/plp_protocol.c: MODEL_DEADLOCK := stuck
$(MODEL_BUILD)/plp_rmw.c: MODEL_DEADLOCK := off

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_NAMES))): $(MODEL_BUILD)/%.c: model/%.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES)): %: %.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or ends without "No error found" fails.
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@status=0; timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || status=$$?; \
	grep -v 'states explored in' $<.log | tail -n 8; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
	  echo "MODEL $* FAIL (status $$status)"; exit 1; \
	fi; \
	echo "MODEL $* PASS"
