# Floorplan and scan targets of the top, from the specification
# The specification limits the utilization of the partitions only; the top's counts its lanes.
set target(utilization_max) none
set target(halo_um) 1.9
set target(orientation) {fakeram_256x64 MY fakeram_256x128 MY fakeram7_128x64 R0 fakeregfile_128x64 R0 pdcp_lane R0}
set target(pin_edges) {scan_* west test_mode west * south}
# south edge, west to east: command, AXI read, clocks and resets, AXI write, completion
set target(pin_order) {south east {cmd_* {m_axi_ar* m_axi_r*} {core_clk fabric_clk core_rst_n fabric_rst_n} {m_axi_aw* m_axi_w* m_axi_b*} cpl_*}}
set target(chains) 32
set target(chain_flops_max) 1000
set target(max_routing_layer) M7
set target(reserved) {M7 4}
set target(aspect) 2.0
set target(block_grid_um) 8.64
set target(channel_um) {5.0 12.0}
