# ==============================================================================
# views.mk    hand-off views of the routed layout and their read
# ==============================================================================

.PHONY: handoff handoff-views integration-read integration-read-fails feed-points-fails

HANDOFF_TIMER     ?= openroad
HANDOFF_LEFS       = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lef/$(macro).lef)
HANDOFF_SPEFS      = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/miastko_ilb_$(corner).spef)
HANDOFF_SESSIONS   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# Views of the layout, shared by the speed grades
HANDOFF_SHARED     = $(HANDOFF_DIR)/gds/miastko_ilb.gds $(HANDOFF_DIR)/lef/miastko_ilb.lef \
                     $(HANDOFF_DIR)/netlist/miastko_ilb.v $(HANDOFF_SPEFS) \
                     $(HANDOFF_DIR)/scan/miastko_ilb.scandef $(HANDOFF_DIR)/port_loads.tsv \
                     $(HANDOFF_DIR)/power/feed_points.toml

# Constraints and timing models of each grade, in a folder of its own
handoff_grade_views = $(HANDOFF_SESSIONS:%=$(HANDOFF_DIR)/grade_$(1)/sdc/miastko_ilb_%.sdc) \
                      $(HANDOFF_SESSIONS:%=$(HANDOFF_DIR)/grade_$(1)/lib/miastko_ilb_%.lib)
HANDOFF_VIEWS      = $(HANDOFF_SHARED) $(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_views,$(grade)))
HANDOFF_NOTES      = $(HANDOFF_DIR)/README.txt $(HANDOFF_GRADES:%=$(HANDOFF_DIR)/grade_%/README.txt)

# The kit's sequential views make each clock gate's output arc conditional on
# ENA or SE, which the timer reads as no edge while either is held at 1, as
# every root gate is in shift. The copies drop the condition.
$(HANDOFF_WORK)/lib/%.lib: $(HANDOFF_NLDM)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Parasitics come from the extractor that sign-off uses. The router's own read
# 8.8% more wire capacitance on r4 (94.9 against 87.2 pF) and 14 ps less setup
# slack, so views written from it would not match the sign-off figures.
$(HANDOFF_SPEFS) &: $(HANDOFF_LAYOUT) $(call handoff_libs,SS) flow/handoff/extract.tcl flow/handoff/common.tcl
	@mkdir -p $(HANDOFF_DIR)/spef $(HANDOFF_WORK)
	HANDOFF_LIBS='$(call handoff_libs,SS)' HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_DEF=$(HANDOFF_LAYOUT) \
	    HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_SPEFS='$(HANDOFF_SPEFS)' \
	    $(HANDOFF_TIMER) -no_init -no_splash -threads 1 -exit flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/extract.log; exit 1; }

# Stand-alone constraints, one session a grade, mode and corner, in the timer
# of sign-off, which chooses the reference registers of the port budgets. The
# grade's core period reaches the constraints as CORE_PERIOD_PS, in place of
# the default that the Makefile exports.
# $(1): grade, $(2): mode, $(3): corner
define handoff_sdc_rule
$(HANDOFF_DIR)/grade_$(1)/sdc/miastko_ilb_$(2)_$(3).sdc $(HANDOFF_DIR)/grade_$(1)/sdc/margins_$(2)_$(3).tsv \
        $(HANDOFF_WORK)/grade_$(1)/$(2)_$(3)_model.sdc &: \
        $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/spef/miastko_ilb_$(3).spef $(call handoff_libs,$(3)) $(wildcard constraints/*.sdc) \
        flow/handoff/resolve_sdc.tcl flow/handoff/common.tcl
	@mkdir -p $(HANDOFF_DIR)/grade_$(1)/sdc $(HANDOFF_WORK)/grade_$(1)
	CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) HANDOFF_GRADE=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	    HANDOFF_LIBS='$(call handoff_libs,$(3))' HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_DEF=$(HANDOFF_LAYOUT) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/spef/miastko_ilb_$(3).spef HANDOFF_WORK=$(HANDOFF_WORK)/grade_$(1) \
	    HANDOFF_SDC=$(HANDOFF_DIR)/grade_$(1)/sdc/miastko_ilb_$(2)_$(3).sdc \
	    HANDOFF_MARGINS=$(HANDOFF_DIR)/grade_$(1)/sdc/margins_$(2)_$(3).tsv \
	    HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/grade_$(1)/$(2)_$(3)_model.sdc \
	    $(HANDOFF_TIMER) -no_init -no_splash -threads 1 -exit flow/handoff/resolve_sdc.tcl \
	    > $(HANDOFF_WORK)/grade_$(1)/sdc_$(2)_$(3).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/grade_$(1)/sdc_$(2)_$(3).log; exit 1; }
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_rule,$(grade),$(mode),$(corner))))))

# The flow's final GDS already holds the standard cells; the notes check it.
$(HANDOFF_DIR)/gds/miastko_ilb.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The parent joins the block at release 1.2's feed points on the M7 straps,
# which every later layout keeps. Points from a moved grid stop the build
# before they become a view.
HANDOFF_FEED_REFERENCE = signoff/power_sources.toml

$(HANDOFF_DIR)/power/feed_points.toml: $(HANDOFF_WORK)/power/feed_points.toml $(HANDOFF_FEED_REFERENCE) \
                                        flow/handoff/feed_points.py flow/handoff/views.py
	$(PYTHON_EXE) flow/handoff/feed_points.py $< $(HANDOFF_FEED_REFERENCE)
	@mkdir -p $(@D)
	cp $< $@

# A copy of the reference with one point moved must stop it.
FEED_POINT_CASES = $(wildcard tests/cases/feed_points_*.py)

feed-points-fails: $(HANDOFF_WORK)/power/feed_points.toml
	@test -n "$(FEED_POINT_CASES)" || { echo "no feed-point case"; exit 1; }
	@for case in $(FEED_POINT_CASES); do \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    copy=$(HANDOFF_WORK)/$$(basename $$case .py); \
	    rm -rf $$copy && mkdir -p $$copy && cp $(HANDOFF_FEED_REFERENCE) $$copy/reference.toml; \
	    $(PYTHON_EXE) $$case $$copy/reference.toml || { echo "$$case: the edit failed"; exit 1; }; \
	    if $(PYTHON_EXE) flow/handoff/feed_points.py $< $$copy/reference.toml > $$copy/compare.log 2>&1; then \
	        echo "$$case: the points passed"; exit 1; \
	    fi; \
	    grep -q -- "$$expected" $$copy/compare.log || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	    echo "$$case: failed as expected ($$expected)"; \
	done

# One notes file for the shared views and one in each grade's folder, with
# that grade's sign-off figures
HANDOFF_SIGNOFF_REPORTS = $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_SIGNOFF_$(grade)))

$(HANDOFF_NOTES) &: $(HANDOFF_VIEWS) $(wildcard $(HANDOFF_SIGNOFF_REPORTS)) flow/handoff/notes.py flow/handoff/views.py
	$(PYTHON_EXE) flow/handoff/notes.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK) --layout $(HANDOFF_LAYOUT) \
	    --technology $(HANDOFF_PLATFORM)/KLayout/asap7.lyt \
	    $(foreach grade,$(HANDOFF_GRADES),--grade $(grade) $(HANDOFF_PERIOD_$(grade)) $(HANDOFF_SIGNOFF_$(grade)))

handoff-views: $(HANDOFF_NOTES)

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views && \
	echo "hand-off views in $(HANDOFF_DIR), $$(( $$(date +%s) - start )) s"

# The read takes only the views and the platform, as the parent's team would,
# and reads every grade.
INTEGRATION_DIR ?= build/handoff_work/integration_read
INTEGRATION_READ = $(PYTHON_EXE) flow/handoff/integration_read.py --platform $(HANDOFF_PLATFORM) --jobs $(HANDOFF_JOBS) \
                   $(HANDOFF_GRADES:%=--grade %)

integration-read:
	@start=$$(date +%s); \
	$(INTEGRATION_READ) --handoff $(HANDOFF_DIR) --work $(INTEGRATION_DIR) && \
	echo "integration read took $$(( $$(date +%s) - start )) s"

# Each case edits a copy of the views, made of links to the originals, and
# the read must fail with the text on the case's first line.
INTEGRATION_CASES = $(wildcard tests/cases/integration_*.py)

integration-read-fails:
	@test -n "$(INTEGRATION_CASES)" || { echo "no integration case"; exit 1; }
	@for case in $(INTEGRATION_CASES); do \
	    expected=$$(sed -n '1s/^# expect: //p' $$case); \
	    copy=$(INTEGRATION_DIR)_$$(basename $$case .py); \
	    rm -rf $$copy && mkdir -p $$copy && cp -rs $(abspath $(HANDOFF_DIR))/. $$copy/views; \
	    $(PYTHON_EXE) $$case $$copy/views || { echo "$$case: the edit failed"; exit 1; }; \
	    if $(INTEGRATION_READ) --handoff $$copy/views --work $$copy/read > $$copy/read.log 2>&1; then \
	        echo "$$case: the read passed"; exit 1; \
	    fi; \
	    grep -q -- "$$expected" $$copy/read.log || { echo "$$case: failed without '$$expected'"; exit 1; }; \
	    echo "$$case: failed as expected ($$expected)"; \
	done
