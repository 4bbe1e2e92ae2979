# ==============================================================================
# simulation.mk    testbench runs in Verilator and in Poppy
# ==============================================================================

BENCH_DIR      ?= build/bench
BENCH_DESIGN   ?= design.json
BENCH_TOP      := miastko_ilb_tb
BENCH_LIST     := tb/miastko_ilb_tb.f
BENCH_THREADS  := 4
POPPY          ?= poppy
VERILATOR      ?= verilator

# design.json holds the design's files, the core period and the list of runs
BENCH_JSON      = python3 -c 'import json; design = json.load(open("$(BENCH_DESIGN)")); $(1)'
BENCH_RTL       = $(shell $(call BENCH_JSON,print(" ".join(design["files"]))))
BENCH_PERIOD    = $(shell $(call BENCH_JSON,print(design["clocks"][0]["period_ns"])))
BENCH_RUNS      = $(call BENCH_JSON,[print(args) for args in design["bench"]["plusargs"]])
# Kit cells that the RTL instantiates (clock gate, clock mux), from the platform
BENCH_CELLS     = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
                  SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v)
BENCH_SOURCES   = $(BENCH_CELLS) $(BENCH_RTL) $(shell grep -v '^//' $(BENCH_LIST))

# The binary's folder and design file. A list of runs with a log folder of
# its own can run another folder's binary, since plusargs are not built in.
BENCH_BUILD_DIR    ?= $(BENCH_DIR)
BENCH_BUILD_DESIGN ?= $(BENCH_DESIGN)
BENCH_BINARY        = $(BENCH_BUILD_DIR)/verilator/V$(BENCH_TOP)

# A run passes when its last line is BENCH PASS and no line reports BENCH FAIL.
# Verilator's closing report ("- ...") and Poppy's warning summary ("poppy: ...")
# follow the bench's own output, so they are left out of that last line.
define BENCH_LOOP
	@mkdir -p $(BENCH_DIR)/$(1)
	@$(BENCH_RUNS) > $(BENCH_DIR)/$(1)/runs.txt
	@test -s $(BENCH_DIR)/$(1)/runs.txt || { echo "$(BENCH_DESIGN) lists no bench runs"; exit 1; }
	@passed=0; failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	    log=$(BENCH_DIR)/$(1)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	    last=$$(grep -v -e '^- ' -e '^poppy: ' -e '^$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); printf '%-40s pass %6.1f s\n' "$$name" "$$seconds"; \
	    else \
	        failed=$$((failed + 1)); printf '%-40s FAIL %6.1f s  %s\n' "$$name" "$$seconds" "$$log"; \
	        grep -m 3 'BENCH FAIL' $$log | sed 's/^/    /'; \
	    fi; \
	    grep '^FIGURE' $$log | sed 's/^/    /'; \
	done < $(BENCH_DIR)/$(1)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Builds top module $(1) from the sources $(3) into folder $(2). Every file
# compiles at -O0, because the testbench becomes one C++ file of about 10 MB,
# whose compile alone took 66 s at -O0 and 778 s at -O1 on a loaded machine.
# The twelve runs then take 97 s in all instead of 11 s, with the same logs.
define BENCH_VERILATE
	@mkdir -p $(2)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-SPECIFYIGN -Wno-fatal -Wno-lint -Wno-style \
	    -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' \
	    -j $(BENCH_THREADS) --top-module $(1) -Mdir $(2)/verilator \
	    $(3) > $(2)/verilator.log 2>&1 \
	    || { tail -n 20 $(2)/verilator.log; exit 1; }
endef

# Runs binary $(1) with plusargs $(2) into log $(3), and passes as the bench
# runs do, on a last line of BENCH PASS and no BENCH FAIL
define BENCH_ONCE
	@log=$(3); \
	$(1) $(2) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	grep -e '^FIGURE' -e 'BENCH FAIL' $$log; \
	last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $$log
endef

.PHONY: bench bench-four-state bench-build

# ------------------------------------------------------------------------------
# Verilator, as the sign-off runs it
# ------------------------------------------------------------------------------

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_LIST) $(BENCH_SOURCES) $(BENCH_BUILD_DESIGN)
	$(call BENCH_VERILATE,$(BENCH_TOP),$(BENCH_BUILD_DIR),$(BENCH_SOURCES))

bench: $(BENCH_BINARY)
	$(call BENCH_LOOP,verilator,$(BENCH_BINARY))

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

bench-four-state:
	$(call BENCH_LOOP,poppy,$(POPPY) sim $(BENCH_SOURCES) --top $(BENCH_TOP) --seed 1 \
	    --timescale 1ns/1ps --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	    --cache $(BENCH_DIR)/poppy/cache)

# ------------------------------------------------------------------------------
# Writes and reads over two links
# ------------------------------------------------------------------------------

# The workload run spreads its lines over all four links. This bench puts the
# locked testbench's model, adapters and ring master around the design and
# streams writes and then reads over the links that +links names, at the
# design file's core period.
TWO_LINK_TOP      := two_link_reads
TWO_LINK_DIR       = $(BENCH_DIR)/two_links
TWO_LINK_BINARY    = $(TWO_LINK_DIR)/verilator/V$(TWO_LINK_TOP)
TWO_LINK_SOURCES   = $(BENCH_CELLS) $(BENCH_RTL) tb/models/fakeregfile_64x64.v \
                     tb/models/fakeregfile_128x64.v tb/ilb_ref_model.sv tb/ilb_link_adapter.sv \
                     tb/ilb_ring_master.sv tests/bench/two_link_reads.sv
TWO_LINK_ARGS     ?= +links=3
TWO_LINK_CASES     = $(wildcard tests/cases/two_link_*.txt)

.PHONY: bench-two-links bench-two-links-fails

$(TWO_LINK_BINARY): $(TWO_LINK_SOURCES)
	$(call BENCH_VERILATE,$(TWO_LINK_TOP),$(TWO_LINK_DIR),$(TWO_LINK_SOURCES))

bench-two-links: $(TWO_LINK_BINARY)
	$(call BENCH_ONCE,$(TWO_LINK_BINARY),$(TWO_LINK_ARGS),$(TWO_LINK_DIR)/run.log)

# Each case gives its plusargs on its first line that is not a comment, and
# must fail with the text of its first line
bench-two-links-fails: $(TWO_LINK_BINARY)
	@test -n "$(TWO_LINK_CASES)" || { echo "no two_link case in tests/cases"; exit 1; }
	@failed=0; \
	for case in $(TWO_LINK_CASES); do \
	    expected=$$(head -n 1 $$case | sed -n 's/^# expect: //p'); \
	    args=$$(grep -v -e '^#' -e '^$$' $$case | head -n 1); \
	    log=$(TWO_LINK_DIR)/$$(basename $$case .txt).log; \
	    $(TWO_LINK_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    if [ -n "$$expected" ] && grep -q 'BENCH FAIL' $$log && grep -qF "$$expected" $$log; then \
	        echo "$$case fails as expected"; \
	    else \
	        failed=$$((failed + 1)); echo "$$case MISSED: $$expected"; \
	    fi; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# STATUS with the core gate closed
# ------------------------------------------------------------------------------

# The bench reads STATUS and LINK_REQUESTS over the ring in traffic and again
# after the core root gate has closed. Its case is a patch to rtl/, applied to
# a copy in the build folder, and the bench built on that copy must fail with
# the text on the first line of the patch.
STATUS_IDLE_TOP         := status_after_drain
STATUS_IDLE_DIR          = $(BENCH_DIR)/status_idle
STATUS_IDLE_BINARY       = $(STATUS_IDLE_DIR)/verilator/V$(STATUS_IDLE_TOP)
STATUS_IDLE_TB           = tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v \
                           tb/ilb_ref_model.sv tb/ilb_link_adapter.sv tb/ilb_ring_master.sv \
                           tests/bench/status_after_drain.sv
STATUS_IDLE_CASE        := tests/cases/status_gated_ring_node.patch
STATUS_IDLE_CASE_DIR     = $(STATUS_IDLE_DIR)/$(basename $(notdir $(STATUS_IDLE_CASE)))
STATUS_IDLE_CASE_BINARY  = $(STATUS_IDLE_CASE_DIR)/verilator/V$(STATUS_IDLE_TOP)

.PHONY: bench-status-idle bench-status-idle-fails

$(STATUS_IDLE_BINARY): $(BENCH_CELLS) $(BENCH_RTL) $(STATUS_IDLE_TB)
	$(call BENCH_VERILATE,$(STATUS_IDLE_TOP),$(STATUS_IDLE_DIR),$(BENCH_CELLS) $(BENCH_RTL) $(STATUS_IDLE_TB))

bench-status-idle: $(STATUS_IDLE_BINARY)
	$(call BENCH_ONCE,$(STATUS_IDLE_BINARY),,$(STATUS_IDLE_DIR)/run.log)

$(STATUS_IDLE_CASE_BINARY): $(STATUS_IDLE_CASE) $(BENCH_CELLS) $(BENCH_RTL) $(STATUS_IDLE_TB)
	@rm -rf $(STATUS_IDLE_CASE_DIR)/rtl
	@mkdir -p $(STATUS_IDLE_CASE_DIR)
	cp -r rtl $(STATUS_IDLE_CASE_DIR)/rtl
	patch -s -N -p0 --no-backup-if-mismatch -d $(STATUS_IDLE_CASE_DIR) -i $(abspath $(STATUS_IDLE_CASE)) < /dev/null
	$(call BENCH_VERILATE,$(STATUS_IDLE_TOP),$(STATUS_IDLE_CASE_DIR),$(BENCH_CELLS) \
	    $(addprefix $(STATUS_IDLE_CASE_DIR)/,$(BENCH_RTL)) $(STATUS_IDLE_TB))

bench-status-idle-fails: $(STATUS_IDLE_CASE_BINARY)
	@expected=$$(head -n 1 $(STATUS_IDLE_CASE) | sed -n 's/^# expect: //p'); \
	log=$(STATUS_IDLE_CASE_DIR)/run.log; \
	$(STATUS_IDLE_CASE_BINARY) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	grep -e '^FIGURE' -e 'BENCH FAIL' $$log; \
	if [ -n "$$expected" ] && grep -q 'BENCH FAIL' $$log && grep -qF "$$expected" $$log; then \
	    echo "$(STATUS_IDLE_CASE) fails as expected"; \
	else \
	    echo "$(STATUS_IDLE_CASE) MISSED: $$expected"; exit 1; \
	fi
