# Floorplan stage: outline, rows and tracks, scan flops, macros, pins, taps and reserved tracks
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_verilog $::env(LEVEL_BUILD)/1_synth.v
link_design $::env(LEVEL)
source $::env(LEVEL_DIR)/settings.tcl

# outline and rows
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$die_width - $core_margin_x}]
set core_ury [expr {$die_height - $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# scan flops
source $::env(PROJECT_ROOT)/flow/scripts/scan_swap.tcl

# macros, then the rows under them go
source $::env(LEVEL_DIR)/macros.tcl
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    require {[$inst isPlaced]} "macro [$inst getName] was not placed"
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y 2.0

# Rows inside a level's keep-out boxes (row_keepouts, in database units) go, and a row that
# reaches into one from the west ends at its edge.
if {[info exists row_keepouts]} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    foreach keepout $row_keepouts {
      lassign $keepout west south east north
      if {[$box yMin] < $south || [$box yMax] > $north || [$box xMax] <= $west || [$box xMin] >= $east} {
        continue
      }
      set site [$row getSite]
      set name [$row getName]
      set origin [$row getOrigin]
      set orient [$row getOrient]
      set sites [expr {($west - [lindex $origin 0]) / [$site getWidth]}]
      odb::dbRow_destroy $row
      if {$sites > 0} {
        odb::dbRow_create [block] $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
      }
      break
    }
  }
}

# pins
source $::env(PROJECT_ROOT)/flow/scripts/pins.tcl

# well taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# reserved tracks
source $::env(PROJECT_ROOT)/flow/scripts/reserved_tracks.tcl

report_design_area
save_stage 2_floorplan
