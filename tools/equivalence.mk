# ==============================================================================
# equivalence.mk    eqcheck of a netlist against the RTL
# ==============================================================================
# EQUIV_NETLIST names the netlist to prove: the synthesized one by default, the
# last netlist of the placement flow later. Scan is compared in functional mode.

SYNTH_DIR      ?= build/synth
EQUIV_NETLIST  ?= $(SYNTH_DIR)/miastko_ilb.v
EQUIV_HINTS    ?= $(SYNTH_DIR)/hints
EQUIV_REFERENCE ?= $(SYNTH_DIR)/reference.v
EQUIV_DIR      ?= build/eqcheck
EQUIV_BUDGET_S := 3600
EQUIV_THREADS  := 4

ASAP7_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                      $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
                  $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
EQUIV_CLOCKS   := core_clk, phy0_clk, phy1_clk, ring_clk, scan_clk
equiv_empty    :=
equiv_list      = $(subst $(equiv_empty) $(equiv_empty),$(equiv_comma) ,$(strip $(1)))
equiv_comma    := ,

# scan_out is dropped and the four root clock muxes read as buffers, as scan_mode is held at 0
equiv_copy      = miastko_ilb scan_out '*_root*.u_mux' 4

.PHONY: eqcheck
eqcheck: $(EQUIV_NETLIST) $(SYNTH_DIR)/miastko_ilb.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	tclsh tools/functional_copy.tcl $(EQUIV_REFERENCE) $(EQUIV_DIR)/in/ref.v $(equiv_copy)
	cp $(EQUIV_REFERENCE).boxes $(EQUIV_DIR)/in/ref.v.boxes
	tclsh tools/functional_copy.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(equiv_copy)
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints

# Where the reference holds an x (a read past the end of an array, say) the
# netlist may take any value there, so the job reads it as don't care.
	golden_x=free; \
	grep -q -E '^(x|undriven|full_case|parallel_case)[[:space:]]' $(basename $(EQUIV_REFERENCE)).findings && golden_x=dont_care; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'miastko_ilb'"; \
	  echo "verilog_design2_top: 'miastko_ilb'"; \
	  echo "liberty_files: [$(call equiv_list,$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "ignored_cells: [TAPCELL*, FILLER*, DECAP*]"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml

# eqcheck refuses paths through a link, and build/ is one
	cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -E 'Verdict|rror' eqcheck.out | tail -5; exit $$status; }
