# Suwannee-PDCP build: synthesis through OpenROAD-flow-scripts, then our own OpenROAD stages.
# Each stage reads the database of the one before and saves its own under build/LEVEL/.

FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8
OPENROAD ?= openroad
YOSYS_EXE ?= yosys
export FLOW_HOME PROJECT_ROOT THREADS

LANE := pdcp_lane
TOP := pdcp_engine
LEVELS := $(LANE) $(TOP)

LANE_RTL := $(wildcard rtl/common/*.sv rtl/lane/*.sv)
TOP_RTL := $(wildcard rtl/common/*.sv rtl/top/*.sv)

.PHONY: all synth-lane synth-top place-lane place-top views-lane model cts-lane route-lane final-lane final-top
all: place-top

# Inputs are judged by content: a stamp file changes only when the md5 of what it covers changes,
# so a fresh checkout over an old build folder redoes only what really changed.
define content_stamp
$(BUILD)/stamps/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) 2>/dev/null | md5sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef
# The scripts of the extractions, the lane's views and the pictures are judged by content too. Their
# stamps came after the stage stamps, so a stamp made for the first time is dated at the epoch: a
# build folder made before it existed is taken as current, not built again. The hand-off views and
# the own checks (mk/) still depend on their scripts by date.
define script_stamp
$(BUILD)/stamps/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) 2>/dev/null | md5sum > $$@.new
	@if [ -f $$@ ]; then cmp -s $$@.new $$@ || mv $$@.new $$@; else mv $$@.new $$@ && touch -d @0 $$@; fi
	@rm -f $$@.new
endef
FORCE:

$(eval $(call content_stamp,$(LANE)-rtl,$(LANE_RTL)))
$(eval $(call content_stamp,$(TOP)-rtl,$(TOP_RTL)))
# each stage's own scripts, with those it sources
COMMON_SCRIPTS := flow/scripts/util.tcl flow/scripts/kit.tcl
floorplan_SCRIPTS := flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/pins.tcl flow/scripts/reserved_tracks.tcl
pdn_SCRIPTS := flow/scripts/pdn.tcl flow/scripts/straps.tcl
place_SCRIPTS := flow/scripts/place.tcl flow/scripts/padding.tcl flow/scripts/scan_stitch.tcl
cts_SCRIPTS := flow/scripts/cts.tcl flow/scripts/clock_trunk.tcl flow/scripts/padding.tcl flow/scripts/clock_balance.tcl flow/scripts/scan_reorder.tcl flow/scripts/scan_enable.tcl
groute_SCRIPTS := flow/scripts/groute.tcl flow/scripts/clock_sinks.tcl flow/scripts/padding.tcl flow/scripts/scan_enable.tcl
route_SCRIPTS := flow/scripts/route.tcl flow/scripts/trunk_guides.tcl
block_clocks_SCRIPTS := flow/scripts/block_clocks.tcl flow/scripts/block_clock_routes.tcl
eco_SCRIPTS := flow/scripts/eco.tcl flow/pdcp_lane/eco_settings.tcl flow/pdcp_engine/eco_settings.tcl flow/scripts/eco_wires.tcl flow/scripts/ripup_pins.tcl flow/scripts/spef_merge.py flow/scripts/block_clock_routes.tcl flow/scripts/padding.tcl flow/scripts/scan_enable.tcl flow/scripts/port_buffers.tcl flow/scripts/clock_floor.tcl flow/scripts/clock_sinks.tcl flow/scripts/slow_nets.tcl
finish_SCRIPTS := flow/scripts/finish.tcl flow/scripts/supply_vias.tcl
eco_final_SCRIPTS := flow/scripts/eco_final.sh flow/scripts/eco_final.tcl flow/scripts/eco_slack.tcl flow/scripts/extract.tcl $(eco_SCRIPTS)
$(foreach step,floorplan pdn place cts groute route block_clocks eco eco_final finish,$(eval $(call content_stamp,stage-$(step),$(COMMON_SCRIPTS) $($(step)_SCRIPTS))))
$(foreach level,$(LEVELS),$(eval $(call content_stamp,$(level)-synth,flow/$(level)/config.mk flow/synth/synth.tcl)))
$(eval $(call script_stamp,script-extract,flow/scripts/extract.tcl $(COMMON_SCRIPTS)))
$(eval $(call script_stamp,script-lane-views,flow/scripts/views.tcl flow/scripts/straps.tcl flow/$(LANE)/settings.tcl $(COMMON_SCRIPTS)))
$(eval $(call script_stamp,script-picture,flow/scripts/picture.tcl flow/scripts/picture.py))
# A level's ECO settings are read by the ECO rounds alone, so they are stamped with those rounds.
$(foreach level,$(LEVELS),$(eval $(call content_stamp,$(level)-config,$(filter-out %/eco_settings.tcl,$(wildcard flow/$(level)/*.tcl)) flow/$(level)/*.txt flow/constraints/$(level)_*.sdc)))

# synthesis
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
define synthesis
$(BUILD)/$(1)/1_synth.v: $(BUILD)/stamps/$(1)-rtl.md5 $(BUILD)/stamps/$(1)-synth.md5 $(2)
	rm -rf $(BUILD)/$(1)/orfs
	mkdir -p $(BUILD)/$(1)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(PROJECT_ROOT)/$(BUILD)/$(1)/orfs NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(ORFS_DONT_USE)" YOSYS_EXE=$(YOSYS_EXE) $(3) \
	  $(PROJECT_ROOT)/$(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/synth_stat.txt
endef
LANE_PORT_VIEWS := $(BUILD)/$(LANE)/port_views/$(LANE).lef $(BUILD)/$(LANE)/port_views/$(LANE)_slow.lib
LANE_VIEWS := $(BUILD)/$(LANE)/views/$(LANE).lef $(BUILD)/$(LANE)/views/$(LANE)_slow.lib $(BUILD)/$(LANE)/views/$(LANE)_fast.lib $(BUILD)/$(LANE)/views/$(LANE)_typical.lib
$(eval $(call synthesis,$(LANE),,))
# The top's netlist needs the lane's ports only, so newer lane views do not redo it.
$(eval $(call synthesis,$(TOP),| $(LANE_PORT_VIEWS),LANE_LEF=$(PROJECT_ROOT)/$(BUILD)/$(LANE)/port_views/$(LANE).lef LANE_LIB=$(PROJECT_ROOT)/$(BUILD)/$(LANE)/port_views/$(LANE)_slow.lib))

# our own stages
LANE_MACROS := fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256
TOP_MACROS := fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeregfile_128x64
level_env = LEVEL=$(1) LEVEL_BUILD=$(PROJECT_ROOT)/$(BUILD)/$(1) LEVEL_DIR=$(PROJECT_ROOT)/flow/$(1) \
  LEVEL_MACROS="$(if $(filter $(LANE),$(1)),$(LANE_MACROS),$(TOP_MACROS))" \
  $(if $(filter $(TOP),$(1)),LEVEL_BLOCK_LEFS="$(PROJECT_ROOT)/$(BUILD)/$(LANE)/views/$(LANE).lef" \
  LEVEL_BLOCK_GDS="$(PROJECT_ROOT)/$(BUILD)/$(LANE)/6_final.gds" \
  LEVEL_BLOCK_LIBS="slow $(PROJECT_ROOT)/$(BUILD)/$(LANE)/views/$(LANE)_slow.lib fast $(PROJECT_ROOT)/$(BUILD)/$(LANE)/views/$(LANE)_fast.lib")

# $(call stage,LEVEL,OUTPUT,INPUTS,SCRIPT,SETTINGS[,BEFORE][,AFTER]): BEFORE and AFTER are commands
# run before and after the stage's OpenROAD session
define stage
$(BUILD)/$(1)/$(2).odb: $(3) $(BUILD)/stamps/stage-$(4).md5 $(BUILD)/stamps/$(1)-config.md5
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(6)
	$(call level_env,$(1)) $(5) $(OPENROAD) -threads $(THREADS) -exit -no_init \
	  flow/scripts/$(4).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log; test $$$${PIPESTATUS[0]} -eq 0
	$(7)
endef
SHELL := /bin/bash
$(eval $(call stage,$(LANE),2_floorplan,$(BUILD)/$(LANE)/1_synth.v,floorplan))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),3_pdn,$(BUILD)/$(level)/2_floorplan.odb,pdn)))
# The scan chain list that placement stitches (reports/scan_chains.txt) is kept as written, and the
# tree stage, which reorders the chains and rewrites the list, starts from that copy each time. A tree
# stage that runs again then reorders the placement's chains, as in a build from scratch, not its own
# last order, and one stopped while it wrote the list leaves no broken list behind.
chain_list = $(BUILD)/$(1)/reports/scan_chains$(2).txt
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),4_place,$(BUILD)/$(level)/3_pdn.odb,place,,,cp $(call chain_list,$(level),) $(call chain_list,$(level),_place))))
$(eval $(call stage,$(TOP),2_floorplan,$(BUILD)/$(TOP)/1_synth.v $(LANE_VIEWS),floorplan))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),5_cts,$(BUILD)/$(level)/4_place.odb,cts,,cp $(call chain_list,$(level),_place) $(call chain_list,$(level),))))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),5_groute,$(BUILD)/$(level)/5_cts.odb,groute)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),5_route,$(BUILD)/$(level)/5_groute.odb,route)))
# At the top, the nets into the lanes' clock pins get direct guides and a proxy wire on them
# (flow/scripts/block_clock_routes.tcl); the first ECO round times on that and routes them.
$(eval $(call stage,$(TOP),5_block_clocks,$(BUILD)/$(TOP)/5_route.odb,block_clocks))
# the top's ECO rounds, each on the extraction of the database before it
$(eval $(call stage,$(TOP),5_eco,$(BUILD)/$(TOP)/5_block_clocks.odb $(BUILD)/$(TOP)/5_block_clocks.spef,eco,ECO_INPUT=5_block_clocks ECO_OUTPUT=5_eco))
$(eval $(call stage,$(TOP),5_eco2,$(BUILD)/$(TOP)/5_eco.odb $(BUILD)/$(TOP)/5_eco.spef,eco,ECO_INPUT=5_eco ECO_OUTPUT=5_eco2))
# At the top a third round times the nets that it changes on wire estimates read over the
# extraction (flow/scripts/eco_wires.tcl), for what the second round's own new nets moved when routed.
$(eval $(call stage,$(TOP),5_eco3,$(BUILD)/$(TOP)/5_eco2.odb $(BUILD)/$(TOP)/5_eco2.spef,eco,ECO_INPUT=5_eco2 ECO_OUTPUT=5_eco3))
# The lane's ECO rounds route again only what they touch, until the routed extraction meets setup
# and hold, four rounds at most (flow/scripts/eco_final.sh).
$(BUILD)/$(LANE)/5_eco.odb: $(BUILD)/$(LANE)/5_route.odb $(BUILD)/$(LANE)/5_route.spef $(BUILD)/stamps/stage-eco_final.md5 $(BUILD)/stamps/$(LANE)-config.md5
	mkdir -p $(BUILD)/$(LANE)/logs $(BUILD)/$(LANE)/reports
	$(call level_env,$(LANE)) bash flow/scripts/eco_final.sh
$(eval $(call stage,$(LANE),6_final,$(BUILD)/$(LANE)/5_eco.odb,finish,FINISH_INPUT=5_eco))
$(eval $(call stage,$(TOP),6_final,$(BUILD)/$(TOP)/5_eco3.odb,finish,FINISH_INPUT=5_eco3))

# parasitics of a routed database, for the next ECO round
$(BUILD)/%.spef: $(BUILD)/%.odb $(BUILD)/stamps/script-extract.md5
	$(call level_env,$(patsubst %/,%,$(dir $*))) EXTRACT_STAGE=$(notdir $*) $(OPENROAD) -threads $(THREADS) -exit -no_init flow/scripts/extract.tcl > $(dir $@)logs/$(notdir $*)_extract.log 2>&1

# GDS: the routed layout merged with the kit's cell and macro layouts by the flow's own streamer
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb
	$(call level_env,$*) bash flow/scripts/stream.sh $* $(PROJECT_ROOT)/$(BUILD)/$*

# Lane views for the top: port views from the placed lane for the top's synthesis, so that CI needs
# no routed lane, and the full views from the routed lane for the top's layout.
define lane_views
	mkdir -p $(BUILD)/$(LANE)/$(2) $(BUILD)/$(LANE)/logs
	for corner in $(3); do \
	  $(call level_env,$(LANE)) VIEW_CORNER=$$corner VIEW_STAGE=$(1) VIEW_DIR=$(PROJECT_ROOT)/$(BUILD)/$(LANE)/$(2) \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init flow/scripts/views.tcl > $(BUILD)/$(LANE)/logs/$(2)_$$corner.log 2>&1 || exit 1; \
	done
endef
$(LANE_PORT_VIEWS) &: $(BUILD)/$(LANE)/4_place.odb $(BUILD)/stamps/script-lane-views.md5
	$(call lane_views,4_place,port_views,slow)
$(LANE_VIEWS) &: $(BUILD)/$(LANE)/6_final.odb $(BUILD)/stamps/script-lane-views.md5
	$(call lane_views,6_final,views,slow fast typical)

synth-lane: $(BUILD)/$(LANE)/1_synth.v
synth-top: $(BUILD)/$(TOP)/1_synth.v
place-lane: $(BUILD)/$(LANE)/4_place.odb
views-lane: $(LANE_VIEWS)
place-top: $(BUILD)/$(TOP)/4_place.odb
cts-lane: $(BUILD)/$(LANE)/5_cts.odb
route-lane: $(BUILD)/$(LANE)/5_route.odb
final-lane: $(BUILD)/$(LANE)/6_final.odb $(BUILD)/$(LANE)/6_final.gds
final-top: $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(TOP)/6_final.gds

# own checks
define floorplan_check
	$(call level_env,$(1)) CHECK_DB=$(PROJECT_ROOT)/$(BUILD)/$(1)/4_place.odb CHECK_TARGETS=$(2) \
	  CHECK_CHAINS=$(PROJECT_ROOT)/$(BUILD)/$(1)/reports/scan_chains.txt \
	  $(OPENROAD) -exit -no_init flow/checks/floorplan_check.tcl > $(BUILD)/$(1)/reports/$(3).txt 2>&1
endef
.PHONY: check-floorplan-lane check-floorplan-top check-floorplan-fails
check-floorplan-lane: $(BUILD)/$(LANE)/4_place.odb
	$(call floorplan_check,$(LANE),flow/checks/$(LANE)_targets.tcl,floorplan_check) || { grep -E "FAIL|ERROR" $(BUILD)/$(LANE)/reports/floorplan_check.txt; exit 1; }
	grep -E "^(pass|FAIL)|CHECK" $(BUILD)/$(LANE)/reports/floorplan_check.txt
check-floorplan-top: $(BUILD)/$(TOP)/4_place.odb
	$(call floorplan_check,$(TOP),flow/checks/$(TOP)_targets.tcl,floorplan_check) || { grep -E "FAIL|ERROR" $(BUILD)/$(TOP)/reports/floorplan_check.txt; exit 1; }
	grep -E "^(pass|FAIL)|CHECK" $(BUILD)/$(TOP)/reports/floorplan_check.txt

# The check must fail on a bad input: targets that want the state RAM at R0.
check-floorplan-fails: $(BUILD)/$(LANE)/4_place.odb
	if $(call floorplan_check,$(LANE),tests/cases/floorplan_wrong_orientation.tcl,floorplan_check_bad); then \
	  echo "the floorplan check passed a bad input"; exit 1; fi
	grep -q "FAIL u_.*fakeram7_64x256" $(BUILD)/$(LANE)/reports/floorplan_check_bad.txt
	@echo "floorplan check fails on a bad input, as it must"

# sign-off, by group; each run gets a folder of its own
SIGNOFF ?= signoff
.PHONY: signoff-function early-lane early-top ci signoff
signoff-function:
	$(SIGNOFF) run signoff/$(LANE).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/$(LANE).function
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/$(TOP).function
early-lane: $(BUILD)/$(LANE)/4_place.odb
	$(SIGNOFF) run signoff/$(LANE).toml --early $(BUILD)/$(LANE)/4_place.odb
early-top: $(BUILD)/$(TOP)/1_synth.v
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/1_synth.v

# Full sign-off, outside CI: every level to GDS, the command at each level, then our own checks and
# each check's bad-input case. It takes hours; every part runs, and it fails if any part failed.
signoff: final-lane views-lane final-top
	status=0; \
	$(SIGNOFF) run signoff/$(LANE).toml -j $(THREADS) --out $(BUILD)/signoff/$(LANE) || status=1; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	for check in measure check-floorplan-top check-scan-top check-xprop-lane check-xprop-top measure-fails check-floorplan-top-fails check-scan-fails check-xprop-fails; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# the README's test command
ci: signoff-function place-lane check-floorplan-lane check-floorplan-fails early-lane early-top \
  check-xprop-lane check-xprop-top check-xprop-fails check-scan-lane check-scan-fails check-spef-merge check-ripup-pins check-eco-resume check-port-hold

# layout pictures: build/LEVEL/STAGE.png from build/LEVEL/STAGE.odb
$(BUILD)/%.png: $(BUILD)/%.odb $(BUILD)/stamps/script-picture.md5
	PICTURE_DB=$(PROJECT_ROOT)/$< PICTURE_BOXES=$(PROJECT_ROOT)/$(BUILD)/$*.boxes $(OPENROAD) -exit -no_init flow/scripts/picture.tcl > $(BUILD)/$*.picture.log 2>&1
	python3 flow/scripts/picture.py $(BUILD)/$*.boxes $@ $(if $(findstring $(TOP),$*),600,200)

# own checks and measurements, a file each
include $(wildcard mk/*.mk)

# ordering models, outside CI (Debian package rumur)
model:
	bash model/run.sh
