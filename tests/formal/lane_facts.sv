// Reachable-state facts of the original lane, proved by k-induction from the all-zero start
module lane_facts (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         wo_valid,
  input  logic [3:0]   wo_ctx,
  input  logic [6:0]   wo_tag,
  input  logic [1:0]   wo_cipher,
  input  logic [1:0]   wo_integ,
  input  logic [31:0]  wo_count,
  input  logic [4:0]   wo_bearer,
  input  logic         wo_dir,
  input  logic [1:0]   wo_hdr_len,
  input  logic [13:0]  wo_length,
  input  logic [1:0]   wo_cipher_entry,
  input  logic [1:0]   wo_integ_entry,
  input  logic         rk_valid,
  input  logic         rk_inval,
  input  logic [1:0]   rk_entry,
  input  logic [3:0]   rk_row,
  input  logic [127:0] rk_data,
  input  logic         in_valid,
  input  logic [3:0]   in_ctx,
  input  logic [63:0]  in_data,
  input  logic [3:0]   in_bytes,
  input  logic         in_last,
  input  logic         out_credit,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in
);
  pdcp_lane gold (
    .*,
    .in_credit   (),
    .out_valid   (),
    .out_ctx     (),
    .out_data    (),
    .out_strb    (),
    .out_last    (),
    .done_valid  (),
    .done_ctx    (),
    .done_tag    (),
    .done_status (),
    .done_maci   (),
    .scan_out    ()
  );

`include "lane_invariants.svh"
endmodule
