// The pool reads its macros' data only two cycles after a read made out of reset
module pool_read_flags (
  input logic         clk,
  input logic         rst_n,
  input logic         header_reserve,
  input logic         seg_valid,
  input logic         seg_first,
  input logic [63:0]  seg_data,
  input logic         header_valid,
  input logic [127:0] header_data,
  input logic         abort,
  input logic         header_read_valid,
  input logic [7:0]   header_read_ptr,
  input logic         seg_req_valid,
  input logic [7:0]   seg_req_ptr,
  input logic         seg_req_last
);
  logic         header_data_valid;
  logic         seg_rsp_valid;
  logic [127:0] read_data;
  logic [127:0] seg_rsp_data;

  pdcp_descriptor_pool pool (
    .*,
    .alloc_ok          (),
    .seg_ready         (),
    .header_ready      (),
    .header_pending    (),
    .header_read_grant (),
    .seg_req_ready     ()
  );

  logic low_issued;
  logic low_landed;
  logic high_issued;
  logic high_landed;

  always_ff @(posedge clk) begin
    low_issued  <= rst_n && pool.u_pool_low.ce && !pool.u_pool_low.we;
    low_landed  <= low_issued;
    high_issued <= rst_n && pool.u_pool_high.ce && !pool.u_pool_high.we;
    high_landed <= high_issued;
  end

  always_comb begin
    if (header_data_valid || seg_rsp_valid || pool.last_arrives) begin
      low_sampled:  assert (low_landed);
      high_sampled: assert (high_landed);
    end
  end
endmodule
