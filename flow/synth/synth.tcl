# Yosys synthesis of one level, run by the flow's synth.sh in place of its stock script
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
# A level with SYNTH_KEEP_REGISTERS keeps every RTL register under its own name, so that it can be
# matched against the RTL: no FSM recoding, a keep on each flop so that opt_merge shares none, and
# no read-address register folded into a memory, where memory_map rebuilds it without its name.
if {[info exists ::env(SYNTH_KEEP_REGISTERS)] && $::env(SYNTH_KEEP_REGISTERS)} {
  yosys proc
  flatten
  setattr -set keep 1 {t:$*dff*}
  synth -flatten -nofsm -nordff -run coarse:fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
} else {
  synth -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
}
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# clock gates
# Each enable that loads eight or more flops gets one ICG. Its test enable is tied low here
# and joined to scan_en below, so every gated clock runs during shift.
set icg_cell $::env(PROJECT_ICG_CELL)
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8
set all_gates [llength [tee -q -s result.string select -list t:$icg_cell]]
yosys cd $::env(DESIGN_NAME)
set top_gates [tee -q -s result.string select -list t:$icg_cell]
foreach gate $top_gates {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..
if {[llength $top_gates] != $all_gates} {
  error "clock gates below the top module: [expr {$all_gates - [llength $top_gates]}]"
}

# flops: DFFHQx4 has no scan twin, so it is left out
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
