# ==============================================================================
# synthesis.mk    gatesyn synthesis of miastko_ilb
# ==============================================================================
# ORDER_QUEUE_DEPTH left empty keeps the RTL's own value.

ORDER_QUEUE_DEPTH ?=
SYNTH_DIR         ?= build/synth
SYNTH_SOURCES     ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SYNTH_THREADS     := 4

.PHONY: synth synth-depth
synth: $(SYNTH_DIR)/miastko_ilb.v
	@cat $(SYNTH_DIR)/counts.txt

# Rebuilds when the depth asked for changes
$(SYNTH_DIR)/depth.txt: synth-depth
	@mkdir -p $(@D)
	@echo "$(or $(ORDER_QUEUE_DEPTH),rtl)" | cmp -s - $@ || echo "$(or $(ORDER_QUEUE_DEPTH),rtl)" > $@

$(SYNTH_DIR)/miastko_ilb.v: tools/synthesis.tcl $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) $(SYNTH_DIR)/depth.txt
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	gatesyn tools/synthesis.tcl $(SYNTH_DIR) $(or $(ORDER_QUEUE_DEPTH),rtl) $(SYNTH_THREADS) $(SYNTH_SOURCES) \
	    > $(SYNTH_DIR)/synthesis.log 2>&1 || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|SEQ-011|PROOF-001' $(SYNTH_DIR)/synthesis.log

# ------------------------------------------------------------------------------
# Protocol-error clear of release 1.2
# ------------------------------------------------------------------------------

# The patched copy of the RTL, synthesized as the reference netlist of the
# change's sign-off
CLEAR_SYNTH_DIR ?= build/clear/synth

.PHONY: synth-clear
synth-clear: $(CLEAR_SRC)/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(CLEAR_SYNTH_DIR) \
	    SYNTH_SOURCES="$$(ls $(CLEAR_SRC)/rtl/*.v $(CLEAR_SRC)/rtl/*.sv 2>/dev/null | LC_ALL=C sort | tr "\n" " ")"
