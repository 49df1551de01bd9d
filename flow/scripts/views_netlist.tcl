# Hand-off netlist of a level, without the cells that only the layout needs
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_db $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).odb

# Fillers, decaps and taps have supply pins only.
set layout_only {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $layout_only} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend layout_only [$master getName]
  }
}
write_verilog -remove_cells $layout_only $::env(VIEW_DIR)/$::env(LEVEL).v
puts "netlist: [llength $layout_only] layout-only masters left out: [lsort $layout_only]"
