// Four-state check: no valid or ready of pdcp_control is unknown once reset is released
module control_xcheck_tb;
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmdq_ready;
  logic         cplq_valid;
  logic [63:0]  cplq_data;
  logic         disp_valid;
  logic [1:0]   disp_lane;
  logic [3:0]   disp_ctx;
  logic [6:0]   disp_tag;
  logic [39:0]  disp_dest;
  logic [7:0]   disp_seg_ptr;
  logic [3:0]   disp_nseg;
  logic [13:0]  disp_length;
  logic         seg_req_ready;
  logic         seg_rsp_valid;
  logic [127:0] seg_rsp_data;
  logic [3:0]   wo_valid;
  logic [3:0]   wo_ctx;
  logic [6:0]   wo_tag;
  logic [1:0]   wo_cipher;
  logic [1:0]   wo_integ;
  logic [31:0]  wo_count;
  logic [4:0]   wo_bearer;
  logic         wo_dir;
  logic [1:0]   wo_hdr_len;
  logic [13:0]  wo_length;
  logic [1:0]   wo_cipher_entry;
  logic [1:0]   wo_integ_entry;
  logic [3:0]   rk_valid;
  logic [3:0]   rk_inval;
  logic [7:0]   rk_entry;
  logic [3:0]   rk_row;
  logic [127:0] rk_data;
  logic [12:0]  control_outputs;
  int           unknown = 0;

  always #1 clk = !clk;

  pdcp_control dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmdq_valid      (1'b0),
    .cmdq_ready      (cmdq_ready),
    .cmdq_last       (1'b0),
    .cmdq_data       (64'd0),
    .cplq_valid      (cplq_valid),
    .cplq_ready      (1'b1),
    .cplq_data       (cplq_data),
    .cpl_departed    (4'd0),
    .disp_valid      (disp_valid),
    .disp_ready      (1'b1),
    .disp_lane       (disp_lane),
    .disp_ctx        (disp_ctx),
    .disp_tag        (disp_tag),
    .disp_dest       (disp_dest),
    .disp_seg_ptr    (disp_seg_ptr),
    .disp_nseg       (disp_nseg),
    .disp_length     (disp_length),
    .seg_req_valid   (1'b0),
    .seg_req_ready   (seg_req_ready),
    .seg_req_ptr     (8'd0),
    .seg_req_last    (1'b0),
    .seg_rsp_valid   (seg_rsp_valid),
    .seg_rsp_data    (seg_rsp_data),
    .iodone_valid    (1'b0),
    .iodone_lane     (2'd0),
    .iodone_ctx      (4'd0),
    .iodone_status   (2'd0),
    .wo_valid        (wo_valid),
    .wo_ctx          (wo_ctx),
    .wo_tag          (wo_tag),
    .wo_cipher       (wo_cipher),
    .wo_integ        (wo_integ),
    .wo_count        (wo_count),
    .wo_bearer       (wo_bearer),
    .wo_dir          (wo_dir),
    .wo_hdr_len      (wo_hdr_len),
    .wo_length       (wo_length),
    .wo_cipher_entry (wo_cipher_entry),
    .wo_integ_entry  (wo_integ_entry),
    .rk_valid        (rk_valid),
    .rk_inval        (rk_inval),
    .rk_entry        (rk_entry),
    .rk_row          (rk_row),
    .rk_data         (rk_data),
    .done_valid      (4'd0),
    .done_ctx        (16'd0),
    .done_tag        (28'd0),
    .done_status     (8'd0),
    .done_maci       (128'd0)
  );

  assign control_outputs = {cmdq_ready, cplq_valid, disp_valid, seg_req_ready, seg_rsp_valid, wo_valid, rk_valid, rk_inval};

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) begin
      @(negedge clk);
      if ($isunknown(control_outputs)) begin
        $display("unknown control output: %b", control_outputs);
        unknown++;
      end
    end
    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end
endmodule
