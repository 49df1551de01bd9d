# The merge of an ECO round's wire estimates into its input's extraction (flow/scripts/spef_merge.py),
# on a small case of its own: an extracted net with escapes of its own in the database is replaced,
# a new net is added, a net that no estimate names is kept, and an estimated net that is neither
# extracted nor listed as new must fail.
SPEF_MERGE_CASE := tests/cases/spef_merge
.PHONY: check-spef-merge
check-spef-merge:
	@mkdir -p $(BUILD)/spef_merge
	python3 flow/scripts/spef_merge.py $(SPEF_MERGE_CASE)/extraction.spef $(SPEF_MERGE_CASE)/estimates.spef $(BUILD)/spef_merge/merged.spef
	grep -q '^\*D_NET \*2 0\.005$$' $(BUILD)/spef_merge/merged.spef
	if grep -q ' 900$$' $(BUILD)/spef_merge/merged.spef; then echo "the replaced net's extracted parasitics are still there"; exit 1; fi
	sed -n '/^\*D_NET \*1 0\.004$$/,$$p' $(BUILD)/spef_merge/merged.spef | grep -v '^$$' | diff - <(grep -v '^$$' $(SPEF_MERGE_CASE)/expected.spef)
	if python3 flow/scripts/spef_merge.py $(SPEF_MERGE_CASE)/extraction.spef $(SPEF_MERGE_CASE)/estimates_unnamed.spef $(BUILD)/spef_merge/bad.spef \
	  > $(BUILD)/spef_merge/bad.log 2>&1; then echo "the merge passed an estimate of a net that is neither extracted nor new"; exit 1; fi
	grep -q "neither in .* nor new, first net7" $(BUILD)/spef_merge/bad.log
	@echo "spef merge: replaced, added and kept as expected, and fails on its bad input"

# The pins that an ECO round's next try routes again (flow/scripts/ripup_pins.tcl), named as the
# detailed router names them in DRT-1231, on the placed lane: two pins of one flop are found, and a
# pin named without the database's escapes must fail.
RIPUP_CASE := tests/cases/ripup_pins
.PHONY: check-ripup-pins
check-ripup-pins: $(BUILD)/$(LANE)/4_place.odb
	@mkdir -p $(BUILD)/ripup_pins
	PROJECT_ROOT=$(PROJECT_ROOT) RIPUP_DB=$(BUILD)/$(LANE)/4_place.odb RIPUP_PINS=$(RIPUP_CASE)/good.txt \
	  $(OPENROAD) -exit -no_init $(RIPUP_CASE)/run.tcl > $(BUILD)/ripup_pins/good.log 2>&1 || { cat $(BUILD)/ripup_pins/good.log; exit 1; }
	grep -q "^ripup_pins: 2 pins named$$" $(BUILD)/ripup_pins/good.log
	test $$(grep -c "^ripup_pins: net .* routed again$$" $(BUILD)/ripup_pins/good.log) -eq 2
	if PROJECT_ROOT=$(PROJECT_ROOT) RIPUP_DB=$(BUILD)/$(LANE)/4_place.odb RIPUP_PINS=$(RIPUP_CASE)/unescaped.txt \
	  $(OPENROAD) -exit -no_init $(RIPUP_CASE)/run.tcl > $(BUILD)/ripup_pins/bad.log 2>&1; then \
	  echo "the pin list passed a pin that the database does not hold"; exit 1; fi
	grep -q "ERROR: ripup_pins: no instance for the pin u_in_buffer.side\[124\]\[0\]" $(BUILD)/ripup_pins/bad.log
	@echo "ripup pins: named pins found, and an unknown pin fails"

# The ECO loop's retry (flow/scripts/eco_final.sh), with a stand-in for openroad whose router stops
# on one pin (tests/cases/eco_resume): the next try routes that pin's net, a round begun again on the
# same inputs starts from its last try, a kept round is not routed again, and changed inputs start
# with no pin.
.PHONY: check-eco-resume
check-eco-resume:
	bash tests/cases/eco_resume/run.sh $(PROJECT_ROOT)/$(BUILD)/eco_resume

# The ECO rounds' hold repair with port buffers (repair_hold_ports, flow/scripts/port_buffers.tcl),
# on a small case of its own (tests/cases/port_hold): a register whose input and output ports both
# miss hold through their port buffers is repaired, and its port buffers stay. The bad input is
# repair_timing -hold with the buffers left dont-touch, which must stop with RSZ-3009 at the input
# port, as the top's first ECO round did at its inputs (top-porthold-1), and at the register on the
# output side.
PORT_HOLD_RUN = PROJECT_ROOT=$(PROJECT_ROOT) LEVEL_MACROS= PORT_HOLD_REPAIR=$(1) PORT_HOLD_SIDES=$(2) \
  $(OPENROAD) -exit -no_init tests/cases/port_hold/run.tcl > $(BUILD)/port_hold/$(1)_$(2).log 2>&1
.PHONY: check-port-hold
check-port-hold:
	@mkdir -p $(BUILD)/port_hold
	$(call PORT_HOLD_RUN,ports,both) || { cat $(BUILD)/port_hold/ports_both.log; exit 1; }
	grep -q "^port_hold: hold met, both port buffers kept and dont-touch, both ports meet a buffer$$" $(BUILD)/port_hold/ports_both.log
	if $(call PORT_HOLD_RUN,plain,input); then echo "hold repair through a dont-touch port buffer passed"; exit 1; fi
	grep -q "RSZ-3009\] insert_buffer failed on drvr_pin 'd'" $(BUILD)/port_hold/plain_input.log
	if $(call PORT_HOLD_RUN,plain,both); then echo "hold repair through a dont-touch port buffer passed"; exit 1; fi
	grep -q "RSZ-3009\] insert_buffer failed on drvr_pin 'r0/QN'" $(BUILD)/port_hold/plain_both.log
	@echo "port hold: repaired with the port buffers kept, and the repair without the lift stops with RSZ-3009"
