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

# Rebuilds when the depth or the core period asked for changes
$(SYNTH_DIR)/depth.txt: synth-depth
	@mkdir -p $(@D)
	@echo "$(or $(ORDER_QUEUE_DEPTH),rtl) $(CORE_PERIOD_PS)" | cmp -s - $@ || \
	    echo "$(or $(ORDER_QUEUE_DEPTH),rtl) $(CORE_PERIOD_PS)" > $@

$(SYNTH_DIR)/miastko_ilb.v: tools/synthesis.tcl $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) $(SYNTH_DIR)/depth.txt
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	gatesyn tools/synthesis.tcl $(SYNTH_DIR) $(or $(ORDER_QUEUE_DEPTH),rtl) $(SYNTH_THREADS) $(SYNTH_SOURCES) \
	    > $(SYNTH_DIR)/synthesis.log 2>&1 || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|SEQ-011|PROOF-001' $(SYNTH_DIR)/synthesis.log
