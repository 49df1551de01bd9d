# Sign-off of the whole engine, with the four lanes as hardened blocks
include = "signoff/pdcp_engine.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/pdcp_engine/1_synth.v"
odb = "build/pdcp_engine/6_final.odb"
gds = "build/pdcp_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdcp_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdcp_engine_shift.sdc"]

# The data mover drives every input with a BUFx4 and loads every output with 4 fF
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In scan shift the fabric ports keep their functional budgets, the tightest being 500 ps
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "pdcp_lane"
lef = "build/pdcp_lane/views/pdcp_lane.lef"
gds = "build/pdcp_lane/6_final.gds"
lib = { slow = "build/pdcp_lane/views/pdcp_lane_slow.lib", fast = "build/pdcp_lane/views/pdcp_lane_fast.lib", typical = "build/pdcp_lane/views/pdcp_lane_typical.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis joins each clock gate's test enable to scan_en, and the flow swaps in scan flops and stitches the chains; the RTL ties the top's own scan_out bits low"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_arburst", "m_axi_arcache", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arprot", "m_axi_arsize", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awburst", "m_axi_awcache", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awprot", "m_axi_awsize"]
reason = "every burst is INCR of 32-byte beats with len 0 to 3, cache 3 and prot 0, at a 32-byte aligned address (doc/interface.rst, AXI4 master), so these bits never change"

# Crossings between the core and fabric clocks, all in the fabric block
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan_in matters only in shift mode, which times it; with scan_en at 0 no flop and no lane chain takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_axi_read.u_data_fifo.read_gray", "u_fabric.u_axi_read.u_data_fifo.write_gray", "u_fabric.u_axi_read.u_request_fifo.read_gray", "u_fabric.u_axi_read.u_request_fifo.write_gray", "u_fabric.u_axi_write.u_data_fifo.read_gray", "u_fabric.u_axi_write.u_data_fifo.write_gray", "u_fabric.u_axi_write.u_request_fifo.read_gray", "u_fabric.u_axi_write.u_request_fifo.write_gray", "u_fabric.u_axi_write.u_response_fifo.read_gray", "u_fabric.u_axi_write.u_response_fifo.write_gray", "u_fabric.u_command_ingress.u_fifo.read_gray", "u_fabric.u_command_ingress.u_fifo.write_gray", "u_fabric.u_completion_egress.u_fifo.read_gray", "u_fabric.u_completion_egress.u_fifo.write_gray", "u_fabric.u_completion_egress.departed_gray"]
reason = "Gray-coded pointers of the six clock-crossing FIFOs and the Gray count of completions that left the port, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric.u_core_reset_sync.u_sync.stage[1]"]
reason = "the core domain's synchronized reset, taken into the fabric domain through a two-flop synchronizer, so that the fabric side holds intake while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "both raw resets assert every domain's reset synchronizer asynchronously, and each synchronizer releases on its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_fabric.u_completion_egress.u_fifo.memory", "u_fabric.u_axi_write.u_data_fifo.memory", "u_fabric.u_axi_write.u_response_fifo.memory", "u_fabric.u_axi_write.u_request_fifo.memory", "u_fabric.u_axi_read.u_request_fifo.memory", "u_fabric.u_command_ingress.u_fifo.memory", "u_fabric.u_axi_read.u_data_fifo.memory"]
reason = "FIFO words, written one clock before the write pointer that the reading side synchronizes moves past them, and read only once it has"

[[coverage.exclude]]
module = "pdcp_seq_control"
text = ["default: begin"]
reason = "the sequencer state is reset and only ever loaded with its fifteen named states, so the sixteenth code and the default arm never occur"

[[coverage.exclude]]
module = "pdcp_lane_framing"
text = ["STATUS_BAD_COMMAND : STATUS_DONE"]
reason = "the top hands each work order exactly wo_length bytes, at most 9,216, so the byte count always matches and the 11-bit word index cannot wrap. No input at the engine's ports reaches status 3 from a lane. The lane's unit bench drives it in its length-mismatch run."

[[coverage.exclude]]
module = "pdcp_completion_reorder"
text = ["lane_bad[pick_turn][pick_ctx]"]
reason = "a lane reports status 3 only when its input bytes miss wo_length, which the top never sends (see pdcp_lane_framing above), so no lane status of 3 reaches this arm"
