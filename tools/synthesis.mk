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

# Clock gates are chosen from the activity of the sustained workload of the
# locked testbench, run on the RTL at the core period of synthesis. The dump
# holds the whole design, of which synthesis reads the ports.
SYNTH_ACTIVITY     = $(SYNTH_DIR)/workload.vcd
SYNTH_WORKLOAD    ?= +test=workload +requests=4096

$(SYNTH_ACTIVITY): $(BENCH_SOURCES) $(SYNTH_DIR)/depth.txt
	@mkdir -p $(@D)
	rm -f $@
	$(POPPY) sim $(BENCH_SOURCES) --top $(BENCH_TOP) --seed 1 --timescale 1ns/1ps --threads 2 --build-threads 2 \
	    --cache $(SYNTH_DIR)/poppy $(SYNTH_WORKLOAD) \
	    +period_ns=$$(awk 'BEGIN { printf "%.5f", $(CORE_PERIOD_PS) / 1000 }') -vcd $@ \
	    > $(SYNTH_DIR)/workload.log 2>&1 || { tail -20 $(SYNTH_DIR)/workload.log; rm -f $@; exit 1; }
	@test "$$(grep -v -e '^- ' -e '^poppy: ' -e '^$$' $(SYNTH_DIR)/workload.log | tail -n 1)" = "BENCH PASS" || \
	    { echo "the workload run did not pass, see $(SYNTH_DIR)/workload.log"; rm -f $@; exit 1; }

$(SYNTH_DIR)/miastko_ilb.v: tools/synthesis.tcl $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) $(SYNTH_DIR)/depth.txt \
                            $(SYNTH_ACTIVITY)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	gatesyn tools/synthesis.tcl $(SYNTH_DIR) $(or $(ORDER_QUEUE_DEPTH),rtl) $(SYNTH_THREADS) $(SYNTH_ACTIVITY) \
	    $(SYNTH_SOURCES) > $(SYNTH_DIR)/synthesis.log 2>&1 || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|SEQ-011|PROOF-001' $(SYNTH_DIR)/synthesis.log
