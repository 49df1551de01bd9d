# pdcp_engine, scan shift mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# clocks
set core_period 5000
set fabric_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# scan shift: both test pins are held high
set_case_analysis 1 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% each way.
set srams [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# neighbour: the data mover drives every input with a BUFx4 and loads every output with 4 fF
set fabric_inputs [get_ports {cmd_valid cmd_last cmd_data* m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid cpl_ready}]
set fabric_outputs [get_ports {cmd_ready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_arvalid m_axi_rready m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awcache* m_axi_awprot* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready cpl_valid cpl_data*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $fabric_inputs [get_ports {core_clk fabric_clk core_rst_n fabric_rst_n scan_in*}]]
set_load 4 [concat $fabric_outputs [get_ports scan_out*]]

# fabric interface budgets: the outside share of the fabric period, from the mean clock arrival
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 560 [get_ports {cmd_valid cmd_last cmd_data*}]
set_input_delay {*}$fabric -max 500 [get_ports {m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set_input_delay {*}$fabric -max 560 [get_ports {m_axi_arready m_axi_awready m_axi_wready cpl_ready}]
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 500 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$fabric -max 625 [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_arvalid m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awcache* m_axi_awprot* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid}]
set_output_delay {*}$fabric -max 625 [get_ports {cmd_ready m_axi_rready m_axi_bready}]
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Each scan port is timed on the clock of the chain behind it, the core clock for the lanes' and
# most of the top's chains, the fabric clock for the chains of the fabric side's flops. Before the
# chains are stitched no port has a chain, and all stay on the core clock.
set fabric_registers [dict create]
foreach cell [all_registers -clock [get_clocks fabric_clk] -cells] {
  dict set fabric_registers [get_full_name $cell] 1
}
proc fabric_chain_end {port pins} {
  foreach pin $pins {
    if {[dict exists $::fabric_registers [get_full_name [get_cells -of_objects $pin]]]} {
      return 1
    }
  }
  return 0
}
set scan_ports [dict create core_clk {} fabric_clk {}]
foreach port [get_ports scan_in*] {
  set clock [expr {[fabric_chain_end $port [get_fanout -from $port -endpoints_only -flat]] ? "fabric_clk" : "core_clk"}]
  dict lappend scan_ports $clock $port
}
set core [at_mean_arrival core_clk]
foreach {clock arrival period} [list core_clk $core $core_period fabric_clk $fabric $fabric_period] {
  set inputs [dict get $scan_ports $clock]
  if {[llength $inputs] > 0} {
    set_input_delay {*}$arrival -max [expr {0.6 * $period}] $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
}
set scan_ports [dict create core_clk {} fabric_clk {}]
foreach port [get_ports scan_out*] {
  set clock [expr {[fabric_chain_end $port [get_fanin -to $port -startpoints_only -flat]] ? "fabric_clk" : "core_clk"}]
  dict lappend scan_ports $clock $port
}
foreach {clock arrival} [list core_clk $core fabric_clk $fabric] {
  set outputs [dict get $scan_ports $clock]
  if {[llength $outputs] > 0} {
    set_output_delay {*}$arrival -max 625 $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

# The resets are asynchronous at the pins and meet only the reset synchronizers' first flops.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The synchronizer's first flop needs no hold check against an asynchronous pin.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# The clocks are asynchronous. Every path between them enters a two-flop synchronizer or is a FIFO
# word that its Gray pointer holds stable, so each is bounded to the shorter period instead of timed.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# No hold check between asynchronous clocks: the synchronizers take care of the arrival time.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
