// pdcp_lane against its mutant, with every input free, registers from zero and macros equal at the start
module lane_miter (
  input logic core_clk, input logic core_rst_n,
  input logic wo_valid, input logic [3:0] wo_ctx, input logic [6:0] wo_tag, input logic [1:0] wo_cipher,
  input logic [1:0] wo_integ, input logic [31:0] wo_count, input logic [4:0] wo_bearer, input logic wo_dir,
  input logic [1:0] wo_hdr_len, input logic [13:0] wo_length, input logic [1:0] wo_cipher_entry,
  input logic [1:0] wo_integ_entry, input logic rk_valid, input logic rk_inval, input logic [1:0] rk_entry,
  input logic [3:0] rk_row, input logic [127:0] rk_data, input logic in_valid, input logic [3:0] in_ctx,
  input logic [63:0] in_data, input logic [3:0] in_bytes, input logic in_last, input logic out_credit,
  input logic scan_en, input logic test_mode, input logic [7:0] scan_in
);
  logic gold_in_credit, gate_in_credit, gold_out_valid, gate_out_valid, gold_out_last, gate_out_last;
  logic gold_done_valid, gate_done_valid;
  logic [3:0] gold_out_ctx, gate_out_ctx, gold_done_ctx, gate_done_ctx;
  logic [63:0] gold_out_data, gate_out_data;
  logic [7:0] gold_out_strb, gate_out_strb, gold_scan_out, gate_scan_out;
  logic [6:0] gold_done_tag, gate_done_tag;
  logic [1:0] gold_done_status, gate_done_status;
  logic [31:0] gold_done_maci, gate_done_maci;

  pdcp_lane gold (.*, .in_credit(gold_in_credit), .out_valid(gold_out_valid), .out_ctx(gold_out_ctx),
                  .out_data(gold_out_data), .out_strb(gold_out_strb), .out_last(gold_out_last),
                  .done_valid(gold_done_valid), .done_ctx(gold_done_ctx), .done_tag(gold_done_tag),
                  .done_status(gold_done_status), .done_maci(gold_done_maci), .scan_out(gold_scan_out));
  pdcp_lane_mutant gate (.*, .in_credit(gate_in_credit), .out_valid(gate_out_valid), .out_ctx(gate_out_ctx),
                  .out_data(gate_out_data), .out_strb(gate_out_strb), .out_last(gate_out_last),
                  .done_valid(gate_done_valid), .done_ctx(gate_done_ctx), .done_tag(gate_done_tag),
                  .done_status(gate_done_status), .done_maci(gate_done_maci), .scan_out(gate_scan_out));

  logic first_cycle = 1'b1;
  always_ff @(posedge core_clk) first_cycle <= 1'b0;

  always_comb begin
    outputs_equal: assert ({gold_in_credit, gold_out_valid, gold_out_ctx, gold_out_data, gold_out_strb, gold_out_last,
                            gold_done_valid, gold_done_ctx, gold_done_tag, gold_done_status, gold_done_maci, gold_scan_out}
                        == {gate_in_credit, gate_out_valid, gate_out_ctx, gate_out_data, gate_out_strb, gate_out_last,
                            gate_done_valid, gate_done_ctx, gate_done_tag, gate_done_status, gate_done_maci, gate_scan_out});
  end

  // Register and macro pairs are written by state_pairs.py from the lane's netlist.
`include "lane_pairs.svh"
`include "lane_cuts.svh"

`ifndef OUTPUTS_ONLY
`include "lane_invariants.svh"
`endif
endmodule
