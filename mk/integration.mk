# Integration notes: the generated pin order, and the bad-input case of the top's pin order check

# The database is a variable, not a prerequisite, so that the pin order never starts a build.
PIN_ORDER_DB ?= $(BUILD)/$(TOP)/6_final.odb
PIN_ORDER_INC := doc/pin_order.inc

.PHONY: pin-order check-floorplan-top-fails
pin-order:
	@test -f $(PIN_ORDER_DB) || { echo "FAIL $(PIN_ORDER_DB) does not exist"; exit 1; }
	PIN_ORDER_DB=$(abspath $(PIN_ORDER_DB)) PIN_ORDER_OUT=$(PROJECT_ROOT)/$(PIN_ORDER_INC) \
	  $(OPENROAD) -threads 2 -exit -no_init flow/scripts/pin_order.tcl

# The check must fail on targets that want the south pins east to west: the groups come in the
# wrong order and every bus is MSB first. CI places no top, so this runs on a placed top only.
check-floorplan-top-fails:
	@test -f $(BUILD)/$(TOP)/4_place.odb || { echo "FAIL $(BUILD)/$(TOP)/4_place.odb does not exist"; exit 1; }
	mkdir -p $(BUILD)/$(TOP)/reports
	if $(call floorplan_check,$(TOP),tests/cases/floorplan_wrong_pin_order.tcl,floorplan_check_bad); then \
	  echo "the floorplan check passed a bad input"; exit 1; fi
	grep -q "^FAIL south pins in group order" $(BUILD)/$(TOP)/reports/floorplan_check_bad.txt
	grep -q "^FAIL south buses LSB first" $(BUILD)/$(TOP)/reports/floorplan_check_bad.txt
	@echo "floorplan check fails on a bad pin order, as it must"
