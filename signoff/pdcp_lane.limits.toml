# pdcp_lane: the cipher-lane partition, four instances under pdcp_engine

kind = "block"
kit = "asap7"

# twice the planned 26,000 cells, since synthesis settings alone move the count by half
cells = 52000

# half of the 2% static drop per rail; the top's drop adds to this one
[limits]
ir_drop_pct = 1.0

# partitions route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 1.5 mW for each SRAM, added to its own Liberty power, so each draws at least 1.5 mW
[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 1.5, fakeram7_64x256 = 1.5 }

# core clock, 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# scan shift at 200 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# outline fixed at RTL freeze, 98.496 x 172.8 um, the routed lane's content at 53% utilization, rounded up to the 8.64 um grid
[[goal]]
figure = "die_area_um2"
max = 17021
