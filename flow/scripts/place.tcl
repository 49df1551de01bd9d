# Placement stage: padding, global placement, repair, scan stitching and legalization at the slow corner
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_db $::env(LEVEL_BUILD)/3_pdn.odb
source $::env(LEVEL_DIR)/settings.tcl
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(LEVEL)_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform's clock wire estimate is the M2 figure; the trunks run on M5 and above.
set_wire_rc -clock -layer M5

source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl

# Flops and clock buffers stay LVT; repair may use SLVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* *_ASAP7_75t_R}

global_placement -timing_driven -routability_driven -density $place_density -pad_left 0 -pad_right 0

# scan chains by location
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# electrical repair and timing repair at the slow corner
repair_ties
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(LEVEL_BUILD)/reports/4_place_paths.txt
report_design_area
save_stage 4_place
