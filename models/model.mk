# PROTOCOL MODELS
# The residency protocol's Murphi models, checked with rumur outside CI. Each run must end within
# five minutes with no error. The breach run gives the sender one hold more than the contract
# allows and must end on the HOLD_LIMIT report, which shows that the checks can fail.
MODEL_BUILD   = build/model
MODEL_THREADS = 4
MODEL_LIMIT   = 300
RUMUR        ?= rumur
MODEL_CC     ?= cc

.PHONY: model model_messages model_pipeline model_breach

model: model_messages model_pipeline model_breach

# The message model ends every finished run in a rule that changes nothing, so only a state
# without any successor is a deadlock. The pipeline model clocks every cycle, so a state whose
# only successor is itself is one.
$(MODEL_BUILD)/osb_messages.c: MODEL_DEADLOCK = stuck
$(MODEL_BUILD)/osb_messages_breach.c: MODEL_DEADLOCK = stuck
$(MODEL_BUILD)/osb_pipeline.c: MODEL_DEADLOCK = stuttering

$(MODEL_BUILD)/osb_messages_breach.m: models/osb_messages.m | build
	@mkdir -p $(@D)
	sed 's/^  HOLD_EXCESS: 0;/  HOLD_EXCESS: 1;/' $< > $@
	grep -q '^  HOLD_EXCESS: 1;' $@

define model_source
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK) --output $@ $<
endef

$(MODEL_BUILD)/osb_messages_breach.c: $(MODEL_BUILD)/osb_messages_breach.m
	$(model_source)

$(MODEL_BUILD)/%.c: models/%.m | build
	$(model_source)

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

model_messages model_pipeline: model_%: $(MODEL_BUILD)/osb_%
	timeout $(MODEL_LIMIT) $< > $<.log 2>&1 || { tail -n 40 $<.log; exit 1; }
	grep -q '^	No error found' $<.log || { tail -n 40 $<.log; exit 1; }
	@tail -n 1 $<.log

model_breach: $(MODEL_BUILD)/osb_messages_breach
	! timeout $(MODEL_LIMIT) $< > $<.log 2>&1
	grep -q 'HOLD_LIMIT reported' $<.log || { tail -n 40 $<.log; exit 1; }
	@tail -n 1 $<.log
