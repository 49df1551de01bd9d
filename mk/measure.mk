# Layout measurements that the signoff command does not make, each with a -fails target on a bad input

# Databases and signoff output folders are variables, not prerequisites, so that a measurement never
# starts a build. A missing input fails.

MEASURE_LANE_DB ?= $(BUILD)/$(LANE)/6_final.odb
MEASURE_TOP_DB ?= $(BUILD)/$(TOP)/6_final.odb
MEASURE_LANE_OUT ?= $(BUILD)/signoff/$(LANE)
MEASURE_TOP_OUT ?= $(BUILD)/signoff/$(TOP)
MEASURE_THREADS ?= 2
MEASURE_CASES := $(BUILD)/measure_cases
STA ?= sta

# the specification's targets
UTILIZATION_MAX := 0.53
CHANNEL_MAX_UM := 12
SLVT_MAX := 0.35
SKEW_MAX_PS := 100
LANE_TRUNK_LAYERS := M5 M6
TOP_TRUNK_LAYERS := M6 M7
LANE_RESERVED := M6 5
TOP_RESERVED := M7 4

# The flat block is the top with its four lanes, each read from the lane's signoff output.
# FLAT_TOP=$(LANE) FLAT_TOP_OUT=$(MEASURE_LANE_OUT) FLAT_BLOCKS= times the lane alone.
FLAT_TOP ?= $(TOP)
FLAT_TOP_OUT ?= $(MEASURE_TOP_OUT)
FLAT_BLOCKS ?= u_lane0 $(MEASURE_LANE_OUT) u_lane1 $(MEASURE_LANE_OUT) u_lane2 $(MEASURE_LANE_OUT) u_lane3 $(MEASURE_LANE_OUT)
FLAT_MODES ?= func flow/constraints/$(FLAT_TOP)_func.sdc shift flow/constraints/$(FLAT_TOP)_shift.sdc
FLAT_REPORTS = $(BUILD)/$(FLAT_TOP)/reports
measure_flat_env = MEASURE_TOP=$(FLAT_TOP) MEASURE_TOP_OUT="$(1)" MEASURE_BLOCKS="$(2)" \
  MEASURE_MACROS="$(sort $(LANE_MACROS) $(TOP_MACROS))" MEASURE_CLOCK=core_clk MEASURE_SKEW_MAX_PS=$(SKEW_MAX_PS) \
  MEASURE_WORK=$(BUILD)/measure_work

MEASURE_OPENROAD = $(OPENROAD) -threads $(MEASURE_THREADS) -no_splash -exit -no_init
MEASURE_STA = $(STA) -threads $(MEASURE_THREADS) -no_splash -exit -no_init

# $(call measure_run,TOOL,SCRIPT,OUTPUT,SETTINGS)
define measure_run
	@mkdir -p $(dir $(3))
	$(4) $(1) flow/checks/$(2).tcl 2>&1 | tee $(3); test $${PIPESTATUS[0]} -eq 0
endef

# $(call measure_must_fail,TOOL,SCRIPT,OUTPUT,SETTINGS,EXPECTED[,REPORT]): the failure must be the one
# the bad input was made for, found in the output or in the measurement's own report
define measure_must_fail
	@mkdir -p $(dir $(3))
	if $(4) $(1) flow/checks/$(2).tcl > $(3) 2>&1; then cat $(3); echo "$(2) passed a bad input"; exit 1; fi
	grep -E "$(5)" $(if $(6),$(6),$(3))
	@echo "$(2) fails on its bad input, as it must"
endef

# $(call measure_case,SCRIPT,DATABASE,OUTPUT,SETTINGS)
define measure_case
	@test -f $(2) || { echo "FAIL $(2) does not exist"; exit 1; }
	@mkdir -p $(MEASURE_CASES)
	$(4) CASE_DB=$(2) CASE_OUT=$(3) $(MEASURE_OPENROAD) tests/cases/$(1).tcl > $(3:.odb=.log) 2>&1 || { cat $(3:.odb=.log); exit 1; }
endef

.PHONY: measure measure-lane measure-top measure-flat measure-fails
.PHONY: measure-utilization measure-channels measure-slvt-lane measure-slvt-top measure-trunk-lane measure-trunk-top
.PHONY: measure-reserved-lane measure-reserved-top measure-skew measure-flat-timing measure-clock-slew
.PHONY: measure-utilization-fails measure-channels-fails measure-slvt-fails measure-trunk-fails measure-reserved-fails
.PHONY: measure-skew-fails measure-flat-timing-fails measure-clock-slew-fails

measure: measure-lane measure-top measure-flat measure-clock-slew
measure-lane: measure-utilization measure-slvt-lane measure-trunk-lane measure-reserved-lane
measure-top: measure-channels measure-slvt-top measure-trunk-top measure-reserved-top
measure-flat: measure-skew measure-flat-timing
measure-fails: measure-utilization-fails measure-channels-fails measure-slvt-fails measure-trunk-fails \
  measure-reserved-fails measure-skew-fails measure-flat-timing-fails measure-clock-slew-fails

# utilization and channels
measure-utilization:
	$(call measure_run,$(MEASURE_OPENROAD),measure_utilization,$(BUILD)/$(LANE)/reports/utilization.txt,MEASURE_DB=$(MEASURE_LANE_DB) MEASURE_UTILIZATION_MAX=$(UTILIZATION_MAX))
measure-channels:
	$(call measure_run,$(MEASURE_OPENROAD),measure_channels,$(BUILD)/$(TOP)/reports/channels.txt,MEASURE_DB=$(MEASURE_TOP_DB) MEASURE_CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) MEASURE_BLOCK=$(LANE) MEASURE_BLOCK_COUNT=4)

measure-utilization-fails:
	$(call measure_case,utilization_overfilled_lane,$(MEASURE_LANE_DB),$(MEASURE_CASES)/overfilled_lane.odb)
	$(call measure_must_fail,$(MEASURE_OPENROAD),measure_utilization,$(BUILD)/$(LANE)/reports/utilization_bad.txt,MEASURE_DB=$(MEASURE_CASES)/overfilled_lane.odb MEASURE_UTILIZATION_MAX=$(UTILIZATION_MAX),^FAIL utilization)
measure-channels-fails:
	$(call measure_case,channel_too_wide,$(MEASURE_TOP_DB),$(MEASURE_CASES)/wide_channel.odb)
	$(call measure_must_fail,$(MEASURE_OPENROAD),measure_channels,$(BUILD)/$(TOP)/reports/channels_bad.txt,MEASURE_DB=$(MEASURE_CASES)/wide_channel.odb MEASURE_CHANNEL_MAX_UM=$(CHANNEL_MAX_UM) MEASURE_BLOCK=$(LANE) MEASURE_BLOCK_COUNT=4,^FAIL channel 13.184 um)

# SLVT share
measure-slvt-lane:
	$(call measure_run,$(MEASURE_OPENROAD),measure_slvt,$(BUILD)/$(LANE)/reports/slvt.txt,MEASURE_DB=$(MEASURE_LANE_DB) MEASURE_SLVT_MAX=$(SLVT_MAX))
measure-slvt-top:
	$(call measure_run,$(MEASURE_OPENROAD),measure_slvt,$(BUILD)/$(TOP)/reports/slvt.txt,MEASURE_DB=$(MEASURE_TOP_DB) MEASURE_SLVT_MAX=$(SLVT_MAX))

measure-slvt-fails:
	$(call measure_case,slvt_heavy,$(MEASURE_LANE_DB),$(MEASURE_CASES)/slvt_heavy.odb)
	$(call measure_must_fail,$(MEASURE_OPENROAD),measure_slvt,$(BUILD)/$(LANE)/reports/slvt_bad.txt,MEASURE_DB=$(MEASURE_CASES)/slvt_heavy.odb MEASURE_SLVT_MAX=$(SLVT_MAX),^FAIL SLVT)

# clock trunk wire by layer, the hand-off report
measure-trunk-lane:
	@rm -f $(BUILD)/$(LANE)/reports/trunk_by_layer.txt
	$(call measure_run,$(MEASURE_OPENROAD),measure_trunk,$(BUILD)/$(LANE)/logs/measure_trunk.log,MEASURE_DB=$(MEASURE_LANE_DB) MEASURE_CLOCK_PORT=core_clk MEASURE_TRUNK_LAYERS="$(LANE_TRUNK_LAYERS)" MEASURE_REPORT=$(BUILD)/$(LANE)/reports/trunk_by_layer.txt)
measure-trunk-top:
	@rm -f $(BUILD)/$(TOP)/reports/trunk_by_layer.txt
	$(call measure_run,$(MEASURE_OPENROAD),measure_trunk,$(BUILD)/$(TOP)/logs/measure_trunk.log,MEASURE_DB=$(MEASURE_TOP_DB) MEASURE_CLOCK_PORT=core_clk MEASURE_TRUNK_LAYERS="$(TOP_TRUNK_LAYERS)" MEASURE_REPORT=$(BUILD)/$(TOP)/reports/trunk_by_layer.txt)

# the case's wire, in the die margin west of the core
TRUNK_STRAY_WIRE := ^  core_clk M4 wire at [(]0[.][0-9]+ [0-9]
measure-trunk-fails:
	$(call measure_case,trunk_stray_wire,$(MEASURE_LANE_DB),$(MEASURE_CASES)/trunk_stray_wire.odb,CASE_CLOCK_PORT=core_clk)
	$(call measure_must_fail,$(MEASURE_OPENROAD),measure_trunk,$(BUILD)/$(LANE)/reports/trunk_by_layer_bad.log,MEASURE_DB=$(MEASURE_CASES)/trunk_stray_wire.odb MEASURE_CLOCK_PORT=core_clk MEASURE_TRUNK_LAYERS="$(LANE_TRUNK_LAYERS)" MEASURE_REPORT=$(BUILD)/$(LANE)/reports/trunk_by_layer_bad.txt,$(TRUNK_STRAY_WIRE),$(BUILD)/$(LANE)/reports/trunk_by_layer_bad.txt)

# reserved-track occupancy, the hand-off report
measure-reserved-lane:
	@rm -f $(BUILD)/$(LANE)/reports/reserved_tracks.txt
	$(call measure_run,$(MEASURE_OPENROAD),measure_reserved,$(BUILD)/$(LANE)/logs/measure_reserved.log,MEASURE_DB=$(MEASURE_LANE_DB) MEASURE_RESERVED="$(LANE_RESERVED)" MEASURE_REPORT=$(BUILD)/$(LANE)/reports/reserved_tracks.txt)
measure-reserved-top:
	@rm -f $(BUILD)/$(TOP)/reports/reserved_tracks.txt
	$(call measure_run,$(MEASURE_OPENROAD),measure_reserved,$(BUILD)/$(TOP)/logs/measure_reserved.log,MEASURE_DB=$(MEASURE_TOP_DB) MEASURE_RESERVED="$(TOP_RESERVED)" MEASURE_BLOCK_RESERVED="$(LANE) $(LANE_RESERVED)" MEASURE_REPORT=$(BUILD)/$(TOP)/reports/reserved_tracks.txt)

measure-reserved-fails:
	$(call measure_case,reserved_track_wire,$(MEASURE_LANE_DB),$(MEASURE_CASES)/reserved_lane.odb,CASE_RESERVED="$(LANE_RESERVED)")
	$(call measure_must_fail,$(MEASURE_OPENROAD),measure_reserved,$(BUILD)/$(LANE)/reports/reserved_tracks_bad.log,MEASURE_DB=$(MEASURE_CASES)/reserved_lane.odb MEASURE_RESERVED="$(LANE_RESERVED)" MEASURE_REPORT=$(BUILD)/$(LANE)/reports/reserved_tracks_bad.txt,M6 track 50: signal ,$(BUILD)/$(LANE)/reports/reserved_tracks_bad.txt)
	$(call measure_case,reserved_track_wire,$(MEASURE_TOP_DB),$(MEASURE_CASES)/reserved_top.odb,CASE_RESERVED="$(TOP_RESERVED)" CASE_BLOCK_RESERVED="$(LANE) $(LANE_RESERVED)")
	$(call measure_must_fail,$(MEASURE_OPENROAD),measure_reserved,$(BUILD)/$(TOP)/reports/reserved_tracks_bad.log,MEASURE_DB=$(MEASURE_CASES)/reserved_top.odb MEASURE_RESERVED="$(TOP_RESERVED)" MEASURE_BLOCK_RESERVED="$(LANE) $(LANE_RESERVED)" MEASURE_REPORT=$(BUILD)/$(TOP)/reports/reserved_tracks_bad.txt,M7 track 40: signal ,$(BUILD)/$(TOP)/reports/reserved_tracks_bad.txt)
	grep -E "u_lane[0-9] M6 track 1: signal " $(BUILD)/$(TOP)/reports/reserved_tracks_bad.txt

# skew over the flat block at each corner
measure-skew:
	@mkdir -p $(FLAT_REPORTS)
	status=0; for corner in slow fast; do \
	  $(call measure_flat_env,$(FLAT_TOP_OUT),$(FLAT_BLOCKS)) MEASURE_CORNER=$$corner MEASURE_SDC=$(word 2,$(FLAT_MODES)) \
	    $(MEASURE_STA) flow/checks/measure_skew.tcl > $(FLAT_REPORTS)/skew_$$corner.txt 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|SKEW)|^level|^ *u_|^$(FLAT_TOP) |^earliest|^latest" $(FLAT_REPORTS)/skew_$$corner.txt; \
	done; exit $$status

measure-skew-fails:
	@mkdir -p $(MEASURE_CASES) $(FLAT_REPORTS)
	CASE_IN=$(MEASURE_LANE_OUT) CASE_OUT=$(MEASURE_CASES)/skew_lane_out $(MEASURE_STA) tests/cases/skew_resistive_clock.tcl
	$(call measure_must_fail,$(MEASURE_STA),measure_skew,$(FLAT_REPORTS)/skew_bad.txt,$(call measure_flat_env,$(subst $(MEASURE_LANE_OUT),$(MEASURE_CASES)/skew_lane_out,$(FLAT_TOP_OUT)),$(subst $(MEASURE_LANE_OUT),$(MEASURE_CASES)/skew_lane_out,$(FLAT_BLOCKS))) MEASURE_CORNER=slow MEASURE_SDC=$(word 2,$(FLAT_MODES)),^FAIL core_clk arrival spread)

# setup and hold of the flat block in every mode and corner
measure-flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	status=0; set -- $(FLAT_MODES); while [ $$# -gt 0 ]; do mode=$$1; sdc=$$2; shift 2; \
	  for corner in slow fast; do \
	    $(call measure_flat_env,$(FLAT_TOP_OUT),$(FLAT_BLOCKS)) MEASURE_MODE=$$mode MEASURE_SDC=$$sdc MEASURE_CORNER=$$corner \
	      $(MEASURE_STA) flow/checks/measure_flat_timing.tcl > $(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.txt 2>&1 || status=1; \
	    grep -E "^(pass|FAIL|FLAT TIMING)" $(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.txt; \
	  done; \
	done; exit $$status

measure-flat-timing-fails:
	@mkdir -p $(MEASURE_CASES) $(BUILD)/$(LANE)/reports
	CASE_IN=$(MEASURE_LANE_OUT) CASE_OUT=$(MEASURE_CASES)/spef_lane_out $(MEASURE_STA) tests/cases/spef_drop_net.tcl
	$(call measure_must_fail,$(MEASURE_STA),measure_flat_timing,$(BUILD)/$(LANE)/reports/flat_timing_spef_bad.txt,$(call measure_flat_env,$(MEASURE_CASES)/spef_lane_out,) MEASURE_TOP=$(LANE) MEASURE_MODE=func MEASURE_SDC=flow/constraints/$(LANE)_func.sdc MEASURE_CORNER=fast,^FAIL 1 loaded drivers without parasitics)
	CASE_IN=$(MEASURE_LANE_OUT) CASE_OUT=$(MEASURE_CASES)/spef_port_lane_out $(MEASURE_STA) tests/cases/spef_port_node.tcl
	$(call measure_must_fail,$(MEASURE_STA),measure_flat_timing,$(FLAT_REPORTS)/flat_timing_port_bad.txt,$(call measure_flat_env,$(FLAT_TOP_OUT),$(subst $(MEASURE_LANE_OUT),$(MEASURE_CASES)/spef_port_lane_out,$(FLAT_BLOCKS))) MEASURE_MODE=func MEASURE_SDC=$(word 2,$(FLAT_MODES)) MEASURE_CORNER=fast,^FAIL [0-9]+ block port nets with less capacitance)
	$(call measure_must_fail,$(MEASURE_STA),measure_flat_timing,$(FLAT_REPORTS)/flat_timing_bad.txt,$(call measure_flat_env,$(FLAT_TOP_OUT),$(FLAT_BLOCKS)) MEASURE_MODE=func MEASURE_SDC=tests/cases/flat_timing_fast_clock.sdc MEASURE_CORNER=slow,^FAIL func worst setup slack -)

# clock-path slew, only where a mode constraint limits it
MEASURE_MODE_SDCS = $(wildcard flow/constraints/$(LANE)_*.sdc flow/constraints/$(TOP)_*.sdc)
measure-clock-slew:
	$(call measure_run,$(MEASURE_STA),measure_clock_slew,$(BUILD)/$(TOP)/reports/clock_slew.txt,MEASURE_SDCS="$(MEASURE_MODE_SDCS)")
measure-clock-slew-fails:
	$(call measure_must_fail,$(MEASURE_STA),measure_clock_slew,$(BUILD)/$(TOP)/reports/clock_slew_bad.txt,MEASURE_SDCS="$(MEASURE_MODE_SDCS) tests/cases/clock_slew_limit.sdc",^FAIL 1 clock-path slew limits set)
