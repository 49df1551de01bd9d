# Hand-off views of each level, and its reports of clock trunk wire and reserved tracks

VIEW_THREADS ?= 2
VIEW_MODES := func shift
TOP_VIEW_CORNERS := slow fast typical
TOP_VIEWS := $(BUILD)/$(TOP)/views/$(TOP).lef $(foreach corner,$(TOP_VIEW_CORNERS),$(BUILD)/$(TOP)/views/$(TOP)_$(corner).lib $(BUILD)/$(TOP)/views/$(TOP)_$(corner)_early.lib)
handoff_views = $(foreach suffix,.gds .v .spef $(VIEW_MODES:%=_%.sdc),$(BUILD)/$(1)/views/$(1)$(suffix))

# $(call view_session,LEVEL,SCRIPT,LOG,SETTINGS): an openroad session on the level's final database
view_session = mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs && \
  $(call level_env,$(1)) VIEW_STAGE=6_final VIEW_DIR=$(PROJECT_ROOT)/$(BUILD)/$(1)/views VIEW_WORK=$(PROJECT_ROOT)/$(BUILD)/$(1)/views_work $(4) \
  $(OPENROAD) -threads $(VIEW_THREADS) -exit -no_init flow/scripts/$(2).tcl > $(BUILD)/$(1)/logs/views_$(3).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/logs/views_$(3).log; exit 1; }

# layout, netlist, parasitics and the constraints of each mode, alike at both levels
define level_views
$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/6_final.odb flow/scripts/views_netlist.tcl $(COMMON_SCRIPTS)
	$$(call view_session,$(1),views_netlist,netlist)
$(BUILD)/$(1)/views/$(1)_%.sdc: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef flow/constraints/$(1)_%.sdc flow/scripts/views_sdc_mode.tcl $(COMMON_SCRIPTS)
	$$(call view_session,$(1),views_sdc_mode,sdc_$$*,VIEW_MODE=$$*)

# the abstract against the layout
$(BUILD)/$(1)/reports/abstract.pass: $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/6_final.odb flow/checks/measure_abstract.tcl flow/$(1)/settings.tcl
	@rm -f $$@
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	$$(call abstract_check,$(1),$$<,$$(@D)/abstract.txt) > $(BUILD)/$(1)/logs/abstract_check.log 2>&1; status=$$$$?; \
	  grep -E "^(pass|FAIL|ABSTRACT)" $(BUILD)/$(1)/logs/abstract_check.log; exit $$$$status
	touch $$@
endef
abstract_check = $(call level_env,$(1)) MEASURE_DB=$(PROJECT_ROOT)/$(BUILD)/$(1)/6_final.odb MEASURE_LEF=$(PROJECT_ROOT)/$(2) MEASURE_REPORT=$(3) \
  $(MEASURE_OPENROAD) flow/checks/measure_abstract.tcl
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# The top's abstract and timing models, a corner a session, each with the lanes' view of its corner
# (the Makefile's settings give the lanes' slow and fast views only).
TOP_VIEW_BLOCK_LIBS := $(foreach corner,$(TOP_VIEW_CORNERS),$(corner) $(PROJECT_ROOT)/$(BUILD)/$(LANE)/views/$(LANE)_$(corner).lib)
$(TOP_VIEWS) &: $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(TOP)/6_final.spef $(LANE_VIEWS) flow/constraints/$(TOP)_func.sdc \
  flow/scripts/views_top.tcl flow/scripts/views_sdc.tcl $(COMMON_SCRIPTS)
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(call view_session,$(TOP),views_top,$$corner,VIEW_CORNER=$$corner LEVEL_BLOCK_LIBS="$(TOP_VIEW_BLOCK_LIBS)"); \
	done

# The top's timing model against the flat block made of the views' netlists and parasitics, at the
# corners that the flat reader times. A difference over the bound fails, because the chip will
# repair hold with the model alone: 10 ps is the hold margin the flow keeps at the fast corner for
# what flat timing adds inside a block, and 1% of the core period for setup.
MODEL_BOUND_PS := 10
MODEL_CORNERS := slow fast
MODEL_CHECK := $(BUILD)/$(TOP)/reports/timing_model.pass
flat_views = $(PROJECT_ROOT)/$(BUILD)/$(1)/views_work/flat
model_env = $(call measure_flat_env,$(call flat_views,$(TOP)),$(subst $(MEASURE_LANE_OUT),$(call flat_views,$(LANE)),$(FLAT_BLOCKS))) \
  MEASURE_WORK=$(PROJECT_ROOT)/$(BUILD)/$(TOP)/views_work/model MEASURE_TABLES=$(PROJECT_ROOT)/$(BUILD)/$(TOP)/views_work/model \
  MEASURE_MODE_SDC=flow/constraints/$(TOP)_func.sdc MEASURE_CELL=$(TOP) MEASURE_BOUND_PS=$(MODEL_BOUND_PS)

# a level's views laid out as a signoff output folder, which the flat reader takes
define flat_folder
	mkdir -p $(BUILD)/$(1)/views_work/flat/layout $(BUILD)/$(1)/views_work/flat/parasitics
	ln -sfn $(PROJECT_ROOT)/$(BUILD)/$(1)/views/$(1).v $(BUILD)/$(1)/views_work/flat/layout/final.v
	ln -sfn $(PROJECT_ROOT)/$(BUILD)/$(1)/views/$(1).spef $(BUILD)/$(1)/views_work/flat/parasitics/SS.spef
	ln -sfn $(PROJECT_ROOT)/$(BUILD)/$(1)/views/$(1).spef $(BUILD)/$(1)/views_work/flat/parasitics/FF.spef
endef

# both corners run, and each writes its report, before the verdict
$(MODEL_CHECK): $(MODEL_CORNERS:%=$(BUILD)/$(TOP)/views/$(TOP)_%.lib) $(MODEL_CORNERS:%=$(BUILD)/$(TOP)/views/$(TOP)_%_early.lib) $(foreach level,$(LEVELS),$(BUILD)/$(level)/views/$(level).v $(BUILD)/$(level)/views/$(level).spef) \
  flow/checks/measure_timing_model.tcl flow/checks/measure_flat_design.tcl flow/scripts/views_sdc.tcl flow/constraints/$(TOP)_func.sdc
	@rm -f $@
	@mkdir -p $(@D) $(BUILD)/$(TOP)/logs
	$(call flat_folder,$(LANE))
	$(call flat_folder,$(TOP))
	status=0; for corner in $(MODEL_CORNERS); do \
	  $(model_env) MEASURE_SIDE=flat MEASURE_CORNER=$$corner $(MEASURE_STA) flow/checks/measure_timing_model.tcl \
	    > $(BUILD)/$(TOP)/logs/timing_model_flat_$$corner.log 2>&1 || { tail -20 $(BUILD)/$(TOP)/logs/timing_model_flat_$$corner.log; exit 1; }; \
	  $(model_env) MEASURE_SIDE=model MEASURE_CORNER=$$corner MEASURE_LIBERTY=$(PROJECT_ROOT)/$(BUILD)/$(TOP)/views/$(TOP)_$$corner.lib \
	    MEASURE_LIBERTY_EARLY=$(PROJECT_ROOT)/$(BUILD)/$(TOP)/views/$(TOP)_$${corner}_early.lib MEASURE_REPORT=$(BUILD)/$(TOP)/reports/timing_model_$$corner.txt $(MEASURE_STA) flow/checks/measure_timing_model.tcl \
	    > $(BUILD)/$(TOP)/logs/timing_model_$$corner.log 2>&1 || status=1; \
	  grep -E "^(Insertion|Differences|pass|FAIL|TIMING MODEL)" $(BUILD)/$(TOP)/logs/timing_model_$$corner.log; \
	done; exit $$status
	touch $@

# Every view is written before the first check, so that a failed check leaves the views complete.
VIEW_FILES := $(foreach level,$(LEVELS),$(call handoff_views,$(level))) $(LANE_VIEWS) $(TOP_VIEWS)
VIEW_CHECKS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/abstract.pass) $(MODEL_CHECK)
.PHONY: views views-top views-fails
views: $(VIEW_FILES) $(VIEW_CHECKS)
views-lane: $(call handoff_views,$(LANE)) $(BUILD)/$(LANE)/reports/abstract.pass
views-top: $(call handoff_views,$(TOP)) $(TOP_VIEWS) $(BUILD)/$(TOP)/reports/abstract.pass $(MODEL_CHECK)

# the layout figures of the hand-off, each from the level's final database, both zero to pass
REPORTS_LANE_DB ?= $(BUILD)/$(LANE)/6_final.odb
REPORTS_TOP_DB ?= $(BUILD)/$(TOP)/6_final.odb

# $(call level_measurements,DATABASE,TRUNK_LAYERS,RESERVED,BLOCK_RESERVED,FOLDER): both reports,
# whatever their verdicts, which the figures then judge
define level_measurements
	@mkdir -p $(5)
	rm -f $(5)/trunk_by_layer.txt $(5)/reserved_tracks.txt $(5)/handoff_figures.txt
	-MEASURE_DB=$(1) MEASURE_CLOCK_PORT=core_clk MEASURE_TRUNK_LAYERS="$(2)" MEASURE_REPORT=$(5)/trunk_by_layer.txt \
	  $(MEASURE_OPENROAD) flow/checks/measure_trunk.tcl > $(5)/trunk_by_layer.log 2>&1
	-MEASURE_DB=$(1) MEASURE_RESERVED="$(3)" $(if $(4),MEASURE_BLOCK_RESERVED="$(4)") MEASURE_REPORT=$(5)/reserved_tracks.txt \
	  $(MEASURE_OPENROAD) flow/checks/measure_reserved.tcl > $(5)/reserved_tracks.log 2>&1
endef

# $(call handoff_figures,LEVEL,DATABASE,FOLDER,BLOCK)
handoff_figures = FIGURES_LEVEL=$(1) FIGURES_DB=$(2) FIGURES_TRUNK=$(3)/trunk_by_layer.txt FIGURES_RESERVED=$(3)/reserved_tracks.txt \
  FIGURES_OUT=$(3)/handoff_figures.txt $(if $(4),FIGURES_BLOCK="$(4)") tclsh flow/checks/handoff_figures.tcl

# Both levels are measured and judged before the verdict.
lane_measurements = $(call level_measurements,$(REPORTS_LANE_DB),$(LANE_TRUNK_LAYERS),$(LANE_RESERVED),,$(BUILD)/$(LANE)/reports)
top_measurements = $(call level_measurements,$(REPORTS_TOP_DB),$(TOP_TRUNK_LAYERS),$(TOP_RESERVED),$(LANE) $(LANE_RESERVED),$(BUILD)/$(TOP)/reports)
lane_figures = $(call handoff_figures,$(LANE),$(REPORTS_LANE_DB),$(BUILD)/$(LANE)/reports)
top_figures = $(call handoff_figures,$(TOP),$(REPORTS_TOP_DB),$(BUILD)/$(TOP)/reports,$(LANE) $(word 1,$(LANE_RESERVED)))
.PHONY: reports reports-lane reports-top reports-fails
reports:
	@test -f $(REPORTS_LANE_DB) && test -f $(REPORTS_TOP_DB) || { echo "FAIL $(REPORTS_LANE_DB) or $(REPORTS_TOP_DB) does not exist"; exit 1; }
	$(lane_measurements)
	$(top_measurements)
	status=0; $(lane_figures) || status=1; $(top_figures) || status=1; exit $$status
reports-lane:
	@test -f $(REPORTS_LANE_DB) || { echo "FAIL $(REPORTS_LANE_DB) does not exist"; exit 1; }
	$(lane_measurements)
	$(lane_figures)
reports-top:
	@test -f $(REPORTS_TOP_DB) || { echo "FAIL $(REPORTS_TOP_DB) does not exist"; exit 1; }
	$(top_measurements)
	$(top_figures)

# Bad inputs: the lane with a signal wire on a reserved track, which must fail that figure alone
# since the lane's own is zero, and a trunk report cut short.
REPORTS_CASES := $(MEASURE_CASES)/reports
reports-fails:
	$(call measure_case,reserved_track_wire,$(REPORTS_LANE_DB),$(MEASURE_CASES)/reports_reserved_lane.odb,CASE_RESERVED="$(LANE_RESERVED)")
	$(call level_measurements,$(MEASURE_CASES)/reports_reserved_lane.odb,$(LANE_TRUNK_LAYERS),$(LANE_RESERVED),,$(REPORTS_CASES)/reserved)
	if $(call handoff_figures,$(LANE),$(MEASURE_CASES)/reports_reserved_lane.odb,$(REPORTS_CASES)/reserved); then \
	  echo "the hand-off figures passed a lane with wire on a reserved track"; exit 1; fi
	grep -E "^FAIL [1-9][0-9]* shapes on tracks reserved for another level$$" $(REPORTS_CASES)/reserved/handoff_figures.txt
	@mkdir -p $(REPORTS_CASES)/cut
	head -n -1 $(REPORTS_CASES)/reserved/trunk_by_layer.txt > $(REPORTS_CASES)/cut/trunk_by_layer.txt
	cp $(REPORTS_CASES)/reserved/reserved_tracks.txt $(REPORTS_CASES)/cut/
	if $(call handoff_figures,$(LANE),$(MEASURE_CASES)/reports_reserved_lane.odb,$(REPORTS_CASES)/cut); then \
	  echo "the hand-off figures passed a trunk report cut short"; exit 1; fi
	grep -E "^FAIL .*trunk_by_layer.txt is unfinished$$" $(REPORTS_CASES)/cut/handoff_figures.txt
	@echo "the hand-off figures fail on their bad inputs, as they must"

# Bad inputs: the lane's abstract with one piece of a supply strap taken out, which leaves a gap in
# the strap; the top's abstract with a reserved M7 track obstructed and the last strip gone; the
# top's slow model written with the clock drivers of the committed SDC, whose insertion delays
# must then miss the flat ones; and the slow model with its late side given as the early side too,
# whose output hold must then miss (cpl_valid's latest path is about 190 ps after its earliest)
VIEW_CASES := $(MEASURE_CASES)/views
views-fails: $(TOP_VIEWS) $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(TOP)/6_final.spef $(LANE_VIEWS) \
  $(foreach level,$(LEVELS),$(BUILD)/$(level)/views/$(level).v $(BUILD)/$(level)/views/$(level).spef)
	@mkdir -p $(VIEW_CASES)
	awk '/^  PIN VDD/ { supply = 1 } supply && /RECT/ && ++pieces == 5 { next } { print }' $(BUILD)/$(LANE)/views/$(LANE).lef \
	  > $(VIEW_CASES)/$(LANE)_strap_gap.lef
	if cmp -s $(BUILD)/$(LANE)/views/$(LANE).lef $(VIEW_CASES)/$(LANE)_strap_gap.lef; then echo "no strap piece was taken out"; exit 1; fi
	if $(call abstract_check,$(LANE),$(VIEW_CASES)/$(LANE)_strap_gap.lef,$(VIEW_CASES)/abstract_lane.txt) > $(VIEW_CASES)/abstract_lane.log 2>&1; then \
	  echo "the abstract check passed an abstract with a gap in a supply strap"; exit 1; fi
	grep -E "^FAIL 1 supply pins and straps above M6 left out of the supply pins$$" $(VIEW_CASES)/abstract_lane.txt
	CASE_LEF=$(BUILD)/$(TOP)/views/$(TOP).lef CASE_LAYER=$(word 1,$(TOP_RESERVED)) CASE_OUT=$(VIEW_CASES)/$(TOP)_blocked.lef \
	  tclsh tests/cases/abstract_blocked_track.tcl
	if $(call abstract_check,$(TOP),$(VIEW_CASES)/$(TOP)_blocked.lef,$(VIEW_CASES)/abstract.txt) > $(VIEW_CASES)/abstract.log 2>&1; then \
	  echo "the abstract check passed an abstract with a reserved track obstructed"; exit 1; fi
	grep -E "^FAIL 1 of [0-9]+ reserved $(word 1,$(TOP_RESERVED)) tracks touched by an obstruction$$" $(VIEW_CASES)/abstract.txt
	grep -E "^FAIL [1-9][0-9]* other $(word 1,$(TOP_RESERVED)) tracks not wholly obstructed$$" $(VIEW_CASES)/abstract.txt
	$(call level_env,$(TOP)) CASE_OUT=$(PROJECT_ROOT)/$(VIEW_CASES)/$(TOP)_slow.lib \
	  $(OPENROAD) -threads $(VIEW_THREADS) -exit -no_init tests/cases/timing_model_clock_driver.tcl > $(VIEW_CASES)/clock_driver.log 2>&1 \
	  || { tail -20 $(VIEW_CASES)/clock_driver.log; exit 1; }
	$(call flat_folder,$(LANE))
	$(call flat_folder,$(TOP))
	$(model_env) MEASURE_TABLES=$(PROJECT_ROOT)/$(VIEW_CASES) MEASURE_WORK=$(PROJECT_ROOT)/$(VIEW_CASES) MEASURE_SIDE=flat MEASURE_CORNER=slow \
	  $(MEASURE_STA) flow/checks/measure_timing_model.tcl > $(VIEW_CASES)/flat_slow.log 2>&1 || { tail -20 $(VIEW_CASES)/flat_slow.log; exit 1; }
	if $(model_env) MEASURE_TABLES=$(PROJECT_ROOT)/$(VIEW_CASES) MEASURE_WORK=$(PROJECT_ROOT)/$(VIEW_CASES) MEASURE_SIDE=model MEASURE_CORNER=slow \
	  MEASURE_LIBERTY=$(PROJECT_ROOT)/$(VIEW_CASES)/$(TOP)_slow.lib \
	  MEASURE_LIBERTY_EARLY=$(PROJECT_ROOT)/$(BUILD)/$(TOP)/views/$(TOP)_slow_early.lib MEASURE_REPORT=$(VIEW_CASES)/timing_model_slow.txt \
	  $(MEASURE_STA) flow/checks/measure_timing_model.tcl > $(VIEW_CASES)/model_slow.log 2>&1; then \
	  echo "the timing model check passed a model with the clock drivers in it"; exit 1; fi
	grep -E "^FAIL [1-9][0-9]* insertion delays over $(MODEL_BOUND_PS) ps from the flat$$" $(VIEW_CASES)/timing_model_slow.txt
	sed 's/^library (\(.*\)) {$$/library (\1_early) {/' $(BUILD)/$(TOP)/views/$(TOP)_slow.lib > $(VIEW_CASES)/$(TOP)_slow_early.lib
	if $(model_env) MEASURE_TABLES=$(PROJECT_ROOT)/$(VIEW_CASES) MEASURE_WORK=$(PROJECT_ROOT)/$(VIEW_CASES) MEASURE_SIDE=model MEASURE_CORNER=slow \
	  MEASURE_LIBERTY=$(PROJECT_ROOT)/$(BUILD)/$(TOP)/views/$(TOP)_slow.lib \
	  MEASURE_LIBERTY_EARLY=$(PROJECT_ROOT)/$(VIEW_CASES)/$(TOP)_slow_early.lib MEASURE_REPORT=$(VIEW_CASES)/timing_model_late_only.txt \
	  $(MEASURE_STA) flow/checks/measure_timing_model.tcl > $(VIEW_CASES)/model_late_only.log 2>&1; then \
	  echo "the timing model check passed a model whose early side is its late side"; exit 1; fi
	grep -E "^  cpl_valid +hold_rise " $(VIEW_CASES)/timing_model_late_only.txt | head -1 | awk '$$NF > $(MODEL_BOUND_PS) { found = 1 } END { exit !found }'
	@echo "the abstract and timing model checks fail on their bad inputs, as they must"
