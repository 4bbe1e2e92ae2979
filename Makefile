# ==============================================================================
# Makefile    builds, checks and signs off the interleave bridge
# ==============================================================================

BUILD   ?= build
SIGNOFF ?= signoff
CONFIG  := signoff/miastko_ilb.toml

.PHONY: all model function early ci signoff clean

all: place

# ------------------------------------------------------------------------------
# Tool steps: synthesis, layout, simulation and equivalence
# ------------------------------------------------------------------------------

include $(sort $(wildcard tools/*.mk))

# ------------------------------------------------------------------------------
# Protocol models, outside CI
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

clean:
	rm -rf $(BUILD)/*
