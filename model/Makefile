# ==============================================================================
# Makefile
# Model checking of request ordering and tracking
# ==============================================================================

BUILD      ?= ../build/model
RUMUR      ?= rumur
MODEL_CC   ?= cc
THREADS    ?= 8
TIME_LIMIT ?= 300

MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS       := ilb_messages ilb_pipeline

# The message model has design steps only, so a state with none enabled is
# a deadlock. The pipeline model always has a clock edge, so a state whose
# every step leads back to itself is one.
ilb_messages_DEADLOCK := stuck
ilb_pipeline_DEADLOCK := stuttering

ilb_messages_VARIANTS := 1 2 3 4 5 6
ilb_pipeline_VARIANTS := 1 2 3 4 5 6

VARIANT_LOGS := $(foreach m,$(MODELS),$(foreach v,$($(m)_VARIANTS),$(BUILD)/variants/$(m)_$(v).log))

.PHONY: all variants clean
.SECONDARY:
.SECONDEXPANSION:

all: $(MODELS:%=$(BUILD)/%.log)

# Each variant breaks one rule of the design and must fail a check.
variants: $(VARIANT_LOGS)

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Design models
# ------------------------------------------------------------------------------

$(BUILD)/%.c: %.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off \
	  --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that ends in an error, a time-out or without its summary fails.
$(BUILD)/%.log: $(BUILD)/%.verifier
	@status=0; timeout $(TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	grep -v 'states explored in' $@.run > $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  tail -n 40 $@.tmp; echo "$*: FAILED (exit $$status)"; rm -f $@.tmp; exit 1; \
	fi; \
	mv $@.tmp $@; rm -f $@.run; \
	echo "$*: $$(grep 'rules fired' $@ | sed 's/^[[:space:]]*//')"

# ------------------------------------------------------------------------------
# Variants
# ------------------------------------------------------------------------------

variant_model  = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
variant_number = $(lastword $(subst _, ,$(1)))

$(BUILD)/variants/%.m: $$(call variant_model,$$*).m
	@mkdir -p $(@D)
	sed 's/^\(  VARIANT *: *\)0;/\1$(call variant_number,$*);/' $< > $@
	@grep -q '^  VARIANT *: *$(call variant_number,$*);' $@ || { echo "$@: no VARIANT line"; exit 1; }

$(BUILD)/variants/%.c: $(BUILD)/variants/%.m
	$(RUMUR) --quiet --threads $(THREADS) --pack-state off \
	  --deadlock-detection $($(call variant_model,$*)_DEADLOCK) --output $@ $<

$(BUILD)/variants/%.verifier: $(BUILD)/variants/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A variant passes when its verifier stops on an error with a trace.
$(BUILD)/variants/%.log: $(BUILD)/variants/%.verifier
	@status=0; timeout $(TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	grep -v 'states explored in' $@.run > $@.tmp; rm -f $@.run; \
	if [ $$status -ne 1 ] || ! grep -q 'error trace' $@.tmp; then \
	  tail -n 20 $@.tmp; echo "$*: no check failed (exit $$status)"; rm -f $@.tmp; exit 1; \
	fi; \
	mv $@.tmp $@; \
	echo "$*: $$(sed -n '/error trace for the error/{n;n;p;}' $@ | sed 's/^[[:space:]]*//')"
