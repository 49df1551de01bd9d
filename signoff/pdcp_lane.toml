# Sign-off of the cipher lane, tested where it stands in the top's bench (dut.u_lane0)
include = "signoff/pdcp_lane.limits.toml"
design = "designs/pdcp_lane.json"
patience = 3

[files]
synth = "build/pdcp_lane/1_synth.v"
odb = "build/pdcp_lane/6_final.odb"
gds = "build/pdcp_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/pdcp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdcp_lane_shift.sdc"]

# Every lane port is registered on both sides of the boundary, and the top takes 60% of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In scan shift the same share of the 5 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The top's SRAMs, for the bench of the engine in which the lane stands
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis joins each clock gate's test enable to scan_en, and the flow swaps in scan flops after synthesis and stitches the chains; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane keeps the test_mode pin of the partition's port list, but has no reset synchronizer or other logic that test mode changes, so nothing inside reads it"

# The lane's unit bench, driven at its pins, for what the top never sends it
[[extra_bench]]
top = "tb_pdcp_lane"
files = ["tests/unit/lane/lane_ref_pkg.sv", "tests/unit/lane/tb_pdcp_lane.sv"]
defines = ["PINS_ONLY"]
plusargs = ["+only=published", "+only=random", "+only=throughput", "+only=reset", "+only=limits", "+only=subkey"]

[[coverage.exclude]]
module = "pdcp_seq_control"
text = ["default: begin"]
reason = "the sequencer state is reset and only ever loaded with its fifteen named states, so the sixteenth code and the default arm never occur"

[[coverage.exclude]]
module = "pdcp_lane_framing"
text = ["STATUS_BAD_COMMAND : STATUS_DONE"]
reason = "the top hands each work order exactly wo_length bytes, at most 9,216, so the byte count always matches and the 11-bit word index cannot wrap. No input at the engine's ports reaches status 3 from a lane. The lane's unit bench drives it in its length-mismatch run."
