# ==============================================================================
# scan_sim.mk    scan flush and four-state reset check of the netlist
# ==============================================================================

# The database under test and its chain definitions. After routing, both
# checks take the final database: SCAN_SIM_DB=$(LAYOUT_RESULTS)/6_final.odb.
SCAN_SIM_DB         ?= $(LAYOUT_RESULTS)/3_place.odb
SCAN_SIM_CHAINS     ?= $(dir $(SCAN_SIM_DB))scan_chains.txt
SCAN_SIM_DIR        ?= build/scansim
XCHECK_TB           ?= tb/xcheck/reset_xcheck_tb.sv

SCAN_SIM_THREADS    := 4
SCAN_SIM_TIMEOUT    := 900
SCAN_SIM_LAYOUT     ?= laypnr
SCAN_SIM_POPPY      ?= poppy
SCAN_SIM_VERILATOR  ?= verilator
SCAN_SIM_YOSYS      ?= yosys

SCAN_FLUSH_CASES     = $(basename $(notdir $(wildcard tests/cases/scan_*.tcl)))
XCHECK_CASES         = $(basename $(notdir $(wildcard tests/cases/xcheck_*.tcl)))

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Poppy runs the kit's own models, which exist in RVT only. Verilator had not
# compiled their primitives at this size after 50 minutes, so it gets models
# built from the Liberty views instead, with the clock gates that those leave
# out.
SCAN_SIM_KIT_MODELS  = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                         asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                         asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                         asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_SIM_LIBERTY     = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
                         AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz \
                         OA_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib \
                         SIMPLE_RVT_TT_nldm_211120.lib.gz))
SCAN_SIM_MACROS      = tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v
SCAN_SIM_VL_MODELS   = $(SCAN_SIM_DIR)/liberty_cells.v tb/models/asap7_clock_gates.v \
                       $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v $(SCAN_SIM_MACROS)

$(SCAN_SIM_DIR)/liberty_cells.v: $(SCAN_SIM_LIBERTY)
	@test -n "$(SCAN_SIM_LIBERTY)" || { echo "no Liberty views of the kit under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(dir $@)
	$(SCAN_SIM_YOSYS) -q -l $@.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

.PHONY: scan-sim-always scan-flush scan-flush-poppy scan-flush-fails xcheck xcheck-fails
.PRECIOUS: $(SCAN_SIM_DIR)/%/netlist.v $(SCAN_SIM_DIR)/%/scan_chains.svh $(SCAN_SIM_DIR)/%/flush/Vscan_flush_tb

scan-sim-always: ;

# Each variant is the database as it stands (base) or after one case of
# tests/cases. The netlist is written on every call and replaced only when it
# changes, so the simulators rebuild only then. LVT and SLVT cells become
# their RVT twins, which have the same function, for the kit's models.
$(SCAN_SIM_DIR)/%/netlist.v: scan-sim-always
	@test -f $(SCAN_SIM_DB) || { echo "SCAN SIM FAIL  no database $(SCAN_SIM_DB)"; exit 1; }
	@mkdir -p $(dir $@)
	@{ echo 'read_db $(abspath $(SCAN_SIM_DB))'; \
	   $(if $(filter-out base,$*),echo 'source $(abspath tests/cases/$*.tcl)';) \
	   echo 'write_verilog $(abspath $@).raw'; } > $(dir $@)write_netlist.tcl
	@SCAN_CHAINS=$(abspath $(SCAN_SIM_CHAINS)) timeout $(SCAN_SIM_TIMEOUT) \
	    $(SCAN_SIM_LAYOUT) -no_init -exit $(dir $@)write_netlist.tcl > $(dir $@)write_netlist.log 2>&1 \
	    || { tail -n 5 $(dir $@)write_netlist.log; echo "SCAN SIM FAIL  netlist of $* not written"; exit 1; }
	@sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $@.raw > $@.tmp && rm $@.raw
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(SCAN_SIM_DIR)/%/scan_chains.svh: $(SCAN_SIM_DIR)/%/netlist.v tb/scan/scan_chains.py scan-sim-always
	@test -f $(SCAN_SIM_CHAINS) || { echo "SCAN FLUSH FAIL  no chain definitions $(SCAN_SIM_CHAINS)"; exit 1; }
	@python3 tb/scan/scan_chains.py $(SCAN_SIM_CHAINS) $< $@.tmp \
	    || { echo "SCAN FLUSH FAIL  chain definitions $(SCAN_SIM_CHAINS) unreadable"; exit 1; }
	@cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# ------------------------------------------------------------------------------
# Scan flush, Verilator
# ------------------------------------------------------------------------------

$(SCAN_SIM_DIR)/%/flush/Vscan_flush_tb: $(SCAN_SIM_DIR)/%/netlist.v $(SCAN_SIM_DIR)/%/scan_chains.svh \
                                        tb/scan/scan_flush_tb.sv $(SCAN_SIM_VL_MODELS)
	@echo "building the flush bench of $* in Verilator"
	@timeout $(SCAN_SIM_TIMEOUT) $(SCAN_SIM_VERILATOR) --binary --timing --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -j $(SCAN_SIM_THREADS) --top-module scan_flush_tb \
	    -Mdir $(dir $@) -I$(SCAN_SIM_DIR)/$* $(SCAN_SIM_VL_MODELS) $(SCAN_SIM_DIR)/$*/netlist.v \
	    tb/scan/scan_flush_tb.sv > $(SCAN_SIM_DIR)/$*/flush_build.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(SCAN_SIM_DIR)/$*/flush_build.log; echo "SCAN FLUSH FAIL  $* not built"; exit 1; }

# $(1): variant. The log ends in the bench's PASS or FAIL line; the status
# alone judges, so a crash or a time-out fails.
define SCAN_FLUSH_RUN
timeout $(SCAN_SIM_TIMEOUT) $(SCAN_SIM_DIR)/$(1)/flush/Vscan_flush_tb > $(SCAN_SIM_DIR)/$(1)/flush.log 2>&1 \
    && grep -q '^SCAN FLUSH PASS' $(SCAN_SIM_DIR)/$(1)/flush.log
endef

scan-flush: $(SCAN_SIM_DIR)/base/flush/Vscan_flush_tb
	@start=$$(date +%s); \
	if $(call SCAN_FLUSH_RUN,base); then \
	    grep '^chain ' $(SCAN_SIM_DIR)/base/flush.log; \
	    echo "SCAN FLUSH PASS  $(SCAN_SIM_DB), $$(( $$(date +%s) - start )) s"; \
	else \
	    grep -m 12 -e 'ERROR' -e 'Error' $(SCAN_SIM_DIR)/base/flush.log; \
	    echo "SCAN FLUSH FAIL  $(SCAN_SIM_DB), see $(SCAN_SIM_DIR)/base/flush.log"; exit 1; \
	fi

# The same bench in Poppy, four-state. A chain that shifts takes under a
# minute; one full of X takes about ten.
scan-flush-poppy: $(SCAN_SIM_DIR)/base/netlist.v $(SCAN_SIM_DIR)/base/scan_chains.svh tb/scan/scan_flush_tb.sv
	@start=$$(date +%s); \
	if timeout $(SCAN_SIM_TIMEOUT) $(SCAN_SIM_POPPY) sim $(SCAN_SIM_KIT_MODELS) $(SCAN_SIM_MACROS) \
	       $(SCAN_SIM_DIR)/base/netlist.v -I$(SCAN_SIM_DIR)/base tb/scan/scan_flush_tb.sv --top scan_flush_tb \
	       -nospecify --timescale 1ns/1ps --seed 1 --threads $(SCAN_SIM_THREADS) \
	       --build-threads $(SCAN_SIM_THREADS) --cache $(SCAN_SIM_DIR)/base/poppy_flush \
	       > $(SCAN_SIM_DIR)/base/flush_poppy.log 2>&1 < /dev/null \
	   && grep -q '^SCAN FLUSH PASS' $(SCAN_SIM_DIR)/base/flush_poppy.log; then \
	    echo "SCAN FLUSH PASS  $(SCAN_SIM_DB) in Poppy, $$(( $$(date +%s) - start )) s"; \
	else \
	    grep -m 12 -e 'ERROR' -e 'rror:' $(SCAN_SIM_DIR)/base/flush_poppy.log; \
	    echo "SCAN FLUSH FAIL  $(SCAN_SIM_DB) in Poppy, see $(SCAN_SIM_DIR)/base/flush_poppy.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Four-state reset check, Poppy
# ------------------------------------------------------------------------------

# $(1): variant
define XCHECK_RUN
timeout $(SCAN_SIM_TIMEOUT) $(SCAN_SIM_POPPY) sim $(SCAN_SIM_KIT_MODELS) $(SCAN_SIM_MACROS) \
    $(SCAN_SIM_DIR)/$(1)/netlist.v $(XCHECK_TB) --top reset_xcheck_tb -nospecify \
    --timescale 1ns/1ps --seed 1 --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) \
    --cache $(SCAN_SIM_DIR)/$(1)/poppy > $(SCAN_SIM_DIR)/$(1)/xcheck.log 2>&1 < /dev/null \
    && grep -q '^XCHECK PASS' $(SCAN_SIM_DIR)/$(1)/xcheck.log
endef

xcheck: $(SCAN_SIM_DIR)/base/netlist.v $(XCHECK_TB)
	@start=$$(date +%s); \
	if $(call XCHECK_RUN,base); then \
	    grep -e '^req_ready' -e '^XCHECK PASS' $(SCAN_SIM_DIR)/base/xcheck.log; \
	    echo "XCHECK PASS  $(SCAN_SIM_DB), $$(( $$(date +%s) - start )) s"; \
	else \
	    grep -m 24 -e 'ERROR' -e 'rror:' -e '^XCHECK FAIL' $(SCAN_SIM_DIR)/base/xcheck.log; \
	    echo "XCHECK FAIL  $(SCAN_SIM_DB), see $(SCAN_SIM_DIR)/base/xcheck.log"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case must fail its check with the finding named on its first line,
# and that finding must be missing from the run of the unchanged database.
# $(1): check name, $(2): run macro, $(3): log name, $(4): cases
define SCAN_SIM_EXPECT_FAIL
@test -n "$(4)" || { echo "$(1) FAILS FAIL  no case in tests/cases"; exit 1; }
@$(call $(2),base) > /dev/null 2>&1 || true
@test -s $(SCAN_SIM_DIR)/base/$(3) || { echo "$(1) FAILS FAIL  the unchanged database did not run"; exit 1; }
@failed=0; \
for case in $(4); do \
    expected=$$(sed -n '1s/^# expect: //p' tests/cases/$$case.tcl); \
    log=$(SCAN_SIM_DIR)/$$case/$(3); \
    if [ -z "$$expected" ]; then \
        echo "$$case: no expected finding on its first line"; failed=1; \
    elif $(call $(2),$$case); then \
        echo "$$case: the check passed"; failed=1; \
    elif ! grep -q -- "$$expected" $$log; then \
        echo "$$case: failed without '$$expected'"; grep -m 6 'ERROR' $$log; failed=1; \
    elif grep -q -- "$$expected" $(SCAN_SIM_DIR)/base/$(3); then \
        echo "$$case: the unchanged database also shows '$$expected'"; failed=1; \
    else \
        echo "$$case: failed as expected"; grep -m 1 -- "$$expected" $$log | sed 's/^/    /'; \
    fi; \
done; \
if [ $$failed -eq 0 ]; then echo "$(1) FAILS PASS  every case failed the check"; \
else echo "$(1) FAILS FAIL"; exit 1; fi
endef

# Verilator spends most of a build on one thread, so the cases build side by
# side with the same threads in all.
scan-flush-fails: $(SCAN_SIM_DIR)/base/flush/Vscan_flush_tb
	@$(MAKE) --no-print-directory -j $(words $(SCAN_FLUSH_CASES)) \
	    SCAN_SIM_THREADS=$$(( $(SCAN_SIM_THREADS) / $(words $(SCAN_FLUSH_CASES)) > 0 ? \
	                          $(SCAN_SIM_THREADS) / $(words $(SCAN_FLUSH_CASES)) : 1 )) \
	    $(foreach case,$(SCAN_FLUSH_CASES),$(SCAN_SIM_DIR)/$(case)/flush/Vscan_flush_tb)
	$(call SCAN_SIM_EXPECT_FAIL,SCAN FLUSH,SCAN_FLUSH_RUN,flush.log,$(SCAN_FLUSH_CASES))

xcheck-fails: $(SCAN_SIM_DIR)/base/netlist.v tb/xcheck/reset_xcheck_tb.sv \
              $(foreach case,$(XCHECK_CASES),$(SCAN_SIM_DIR)/$(case)/netlist.v)
	$(call SCAN_SIM_EXPECT_FAIL,XCHECK,XCHECK_RUN,xcheck.log,$(XCHECK_CASES))
