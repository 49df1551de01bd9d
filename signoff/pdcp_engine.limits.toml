# pdcp_engine: the top, with four pdcp_lane partitions

kind = "block"
kit = "asap7"

# The top's planned size, corrected at trial synthesis from the first estimate of 17,000 cells: its
# 256-bit fabric crossings and per-lane landing and write buffers hold about 25,000 flops that its
# five SRAMs cannot take. Trial synthesis gave about 90,000 cells besides buffers and ties.
cells = 90000

# half of the 2% static drop per rail; each lane's own drop adds to this one
[limits]
ir_drop_pct = 1.0

# the top routes on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1.5 mW for each SRAM, added to its own Liberty power, so each draws at least 1.5 mW
[power]
macro_mw = { fakeram7_128x64 = 1.5, fakeram_256x128 = 1.5, fakeram_256x64 = 1.5, fakeregfile_128x64 = 1.5 }

# core clock, 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# fabric clock, 800 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# scan shift at 200 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

# fabric I/O budgets: the outside share of the fabric period, from the mean clock arrival
[[timing.port]]
name = ["cmd_valid", "cmd_last", "cmd_data"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["cpl_valid", "cpl_data"]
modes = ["func"]
output_ns = [0.0, 0.500]

# AXI address and write-data outputs
[[timing.port]]
name = ["m_axi_ar*", "m_axi_aw*", "m_axi_w*"]
modes = ["func"]
output_ns = [0.0, 0.625]

# AXI read-data and write-response inputs
[[timing.port]]
name = ["m_axi_r*", "m_axi_b*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# handshakes with no stated budget take the tightest of their direction
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]

# throughput per lane, from the sustained workload; at 8 S-boxes the AES rate halves
[[goal]]
figure = "aes_cycles_per_block_at_16_sboxes"
value = "bench_aes_cycles_per_block * bench_sboxes_per_round / 16"
max = 22

# 32 bits a cycle with SNOW 3G
[[goal]]
figure = "bench_eea1_cycles_per_word"
max = 1.0

# 64 bits every 4 cycles with EIA1
[[goal]]
figure = "bench_eia1_cycles_per_block"
max = 4.0

# outline fixed at RTL freeze, 483.84 x 241.92 um (2:1), the routed lane's content at 53% utilization, rounded up to the 8.64 um grid
[[goal]]
figure = "die_area_um2"
max = 117051
