// Suwannee-PDCP uplink ciphering and integrity engine: fabric side, core-domain control, data path and four lanes
module pdcp_engine
  import pdcp_pkg::*;
(
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_last,
  input  logic [63:0]  cmd_data,

  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic [1:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  logic core_rst_n_sync;

  // core-side streams of the fabric side
  logic         cmdq_valid;
  logic         cmdq_ready;
  logic         cmdq_last;
  logic [63:0]  cmdq_data;
  logic         cplq_valid;
  logic         cplq_ready;
  logic [63:0]  cplq_data;
  logic [3:0]   cpl_departed;
  logic         ar_valid;
  logic         ar_ready;
  logic [5:0]   ar_id;
  logic [39:0]  ar_addr;
  logic [1:0]   ar_len;
  logic         r_valid;
  logic         r_ready;
  logic [5:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         aw_valid;
  logic         aw_ready;
  logic [1:0]   aw_id;
  logic [39:0]  aw_addr;
  logic [1:0]   aw_len;
  logic         w_valid;
  logic         w_ready;
  logic [255:0] w_data;
  logic [31:0]  w_strb;
  logic         w_last;
  logic         b_valid;
  logic         b_ready;
  logic [1:0]   b_id;
  logic [1:0]   b_resp;

  // control and data path
  logic         disp_valid;
  logic         disp_ready;
  logic [1:0]   disp_lane;
  logic [3:0]   disp_ctx;
  logic [6:0]   disp_tag;
  logic [39:0]  disp_dest;
  logic [7:0]   disp_seg_ptr;
  logic [3:0]   disp_nseg;
  logic [13:0]  disp_length;
  logic         seg_req_valid;
  logic         seg_req_ready;
  logic [7:0]   seg_req_ptr;
  logic         seg_req_last;
  logic         seg_rsp_valid;
  logic [127:0] seg_rsp_data;
  logic         iodone_valid;
  logic [1:0]   iodone_lane;
  logic [3:0]   iodone_ctx;
  logic [1:0]   iodone_status;

  // lane ports
  logic [LANES-1:0]       lane_rst_n;
  logic [LANES-1:0]       wo_valid;
  logic [3:0]             wo_ctx;
  logic [6:0]             wo_tag;
  logic [1:0]             wo_cipher;
  logic [1:0]             wo_integ;
  logic [31:0]            wo_count;
  logic [4:0]             wo_bearer;
  logic                   wo_dir;
  logic [1:0]             wo_hdr_len;
  logic [13:0]            wo_length;
  logic [1:0]             wo_cipher_entry;
  logic [1:0]             wo_integ_entry;
  logic [LANES-1:0]       rk_valid;
  logic [LANES-1:0]       rk_inval;
  logic [LANES-1:0][1:0]  rk_entry;
  logic [3:0]             rk_row;
  logic [127:0]           rk_data;
  logic [LANES-1:0]       in_valid;
  logic [LANES-1:0][3:0]  in_ctx;
  logic [LANES-1:0][63:0] in_data;
  logic [LANES-1:0][3:0]  in_bytes;
  logic [LANES-1:0]       in_last;
  logic [LANES-1:0]       in_credit;
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0][3:0]  out_ctx;
  logic [LANES-1:0][63:0] out_data;
  logic [LANES-1:0][7:0]  out_strb;
  logic [LANES-1:0]       out_last;
  logic [LANES-1:0]       out_credit;
  logic [LANES-1:0]       done_valid;
  logic [LANES-1:0][3:0]  done_ctx;
  logic [LANES-1:0][6:0]  done_tag;
  logic [LANES-1:0][1:0]  done_status;
  logic [LANES-1:0][31:0] done_maci;

  pdcp_fabric_side u_fabric (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .test_mode         (test_mode),
    .core_rst_n_sync   (core_rst_n_sync),
    .fabric_rst_n_sync (),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_last          (cmd_last),
    .cmd_data          (cmd_data),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .cmdq_valid        (cmdq_valid),
    .cmdq_ready        (cmdq_ready),
    .cmdq_last         (cmdq_last),
    .cmdq_data         (cmdq_data),
    .cplq_valid        (cplq_valid),
    .cplq_ready        (cplq_ready),
    .cplq_data         (cplq_data),
    .cpl_departed      (cpl_departed),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_id             (ar_id),
    .ar_addr           (ar_addr),
    .ar_len            (ar_len),
    .r_valid           (r_valid),
    .r_ready           (r_ready),
    .r_id              (r_id),
    .r_data            (r_data),
    .r_resp            (r_resp),
    .r_last            (r_last),
    .aw_valid          (aw_valid),
    .aw_ready          (aw_ready),
    .aw_id             (aw_id),
    .aw_addr           (aw_addr),
    .aw_len            (aw_len),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_data            (w_data),
    .w_strb            (w_strb),
    .w_last            (w_last),
    .b_valid           (b_valid),
    .b_ready           (b_ready),
    .b_id              (b_id),
    .b_resp            (b_resp)
  );

  pdcp_control u_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .cmdq_valid      (cmdq_valid),
    .cmdq_ready      (cmdq_ready),
    .cmdq_last       (cmdq_last),
    .cmdq_data       (cmdq_data),
    .cplq_valid      (cplq_valid),
    .cplq_ready      (cplq_ready),
    .cplq_data       (cplq_data),
    .cpl_departed    (cpl_departed),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_lane       (disp_lane),
    .disp_ctx        (disp_ctx),
    .disp_tag        (disp_tag),
    .disp_dest       (disp_dest),
    .disp_seg_ptr    (disp_seg_ptr),
    .disp_nseg       (disp_nseg),
    .disp_length     (disp_length),
    .seg_req_valid   (seg_req_valid),
    .seg_req_ready   (seg_req_ready),
    .seg_req_ptr     (seg_req_ptr),
    .seg_req_last    (seg_req_last),
    .seg_rsp_valid   (seg_rsp_valid),
    .seg_rsp_data    (seg_rsp_data),
    .iodone_valid    (iodone_valid),
    .iodone_lane     (iodone_lane),
    .iodone_ctx      (iodone_ctx),
    .iodone_status   (iodone_status),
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
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .done_tag        (done_tag),
    .done_status     (done_status),
    .done_maci       (done_maci)
  );

  pdcp_data_path u_data_path (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_lane     (disp_lane),
    .disp_ctx      (disp_ctx),
    .disp_tag      (disp_tag),
    .disp_dest     (disp_dest),
    .disp_seg_ptr  (disp_seg_ptr),
    .disp_nseg     (disp_nseg),
    .disp_length   (disp_length),
    .seg_req_valid (seg_req_valid),
    .seg_req_ready (seg_req_ready),
    .seg_req_ptr   (seg_req_ptr),
    .seg_req_last  (seg_req_last),
    .seg_rsp_valid (seg_rsp_valid),
    .seg_rsp_data  (seg_rsp_data),
    .iodone_valid  (iodone_valid),
    .iodone_lane   (iodone_lane),
    .iodone_ctx    (iodone_ctx),
    .iodone_status (iodone_status),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_id         (ar_id),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .r_valid       (r_valid),
    .r_ready       (r_ready),
    .r_id          (r_id),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_id         (aw_id),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_id          (b_id),
    .b_resp        (b_resp),
    .in_valid      (in_valid),
    .in_ctx        (in_ctx),
    .in_data       (in_data),
    .in_bytes      (in_bytes),
    .in_last       (in_last),
    .in_credit     (in_credit),
    .out_valid     (out_valid),
    .out_ctx       (out_ctx),
    .out_data      (out_data),
    .out_strb      (out_strb),
    .out_last      (out_last),
    .out_credit    (out_credit)
  );

  // Each lane takes its reset from a register of its own, the first stage of the lane reset
  // pipeline. It needs no reset of its own because it follows core_rst_n_sync every cycle.
  // Synthesis would merge the four equal registers into one, so each is kept.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_rst_n[lane] <= core_rst_n_sync;
    end
  end

  pdcp_lane u_lane0 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[0]),
    .wo_valid        (wo_valid[0]),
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
    .rk_valid        (rk_valid[0]),
    .rk_inval        (rk_inval[0]),
    .rk_entry        (rk_entry[0]),
    .rk_row          (rk_row),
    .rk_data         (rk_data),
    .in_valid        (in_valid[0]),
    .in_ctx          (in_ctx[0]),
    .in_data         (in_data[0]),
    .in_bytes        (in_bytes[0]),
    .in_last         (in_last[0]),
    .in_credit       (in_credit[0]),
    .out_valid       (out_valid[0]),
    .out_ctx         (out_ctx[0]),
    .out_data        (out_data[0]),
    .out_strb        (out_strb[0]),
    .out_last        (out_last[0]),
    .out_credit      (out_credit[0]),
    .done_valid      (done_valid[0]),
    .done_ctx        (done_ctx[0]),
    .done_tag        (done_tag[0]),
    .done_status     (done_status[0]),
    .done_maci       (done_maci[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  pdcp_lane u_lane1 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[1]),
    .wo_valid        (wo_valid[1]),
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
    .rk_valid        (rk_valid[1]),
    .rk_inval        (rk_inval[1]),
    .rk_entry        (rk_entry[1]),
    .rk_row          (rk_row),
    .rk_data         (rk_data),
    .in_valid        (in_valid[1]),
    .in_ctx          (in_ctx[1]),
    .in_data         (in_data[1]),
    .in_bytes        (in_bytes[1]),
    .in_last         (in_last[1]),
    .in_credit       (in_credit[1]),
    .out_valid       (out_valid[1]),
    .out_ctx         (out_ctx[1]),
    .out_data        (out_data[1]),
    .out_strb        (out_strb[1]),
    .out_last        (out_last[1]),
    .out_credit      (out_credit[1]),
    .done_valid      (done_valid[1]),
    .done_ctx        (done_ctx[1]),
    .done_tag        (done_tag[1]),
    .done_status     (done_status[1]),
    .done_maci       (done_maci[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  pdcp_lane u_lane2 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[2]),
    .wo_valid        (wo_valid[2]),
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
    .rk_valid        (rk_valid[2]),
    .rk_inval        (rk_inval[2]),
    .rk_entry        (rk_entry[2]),
    .rk_row          (rk_row),
    .rk_data         (rk_data),
    .in_valid        (in_valid[2]),
    .in_ctx          (in_ctx[2]),
    .in_data         (in_data[2]),
    .in_bytes        (in_bytes[2]),
    .in_last         (in_last[2]),
    .in_credit       (in_credit[2]),
    .out_valid       (out_valid[2]),
    .out_ctx         (out_ctx[2]),
    .out_data        (out_data[2]),
    .out_strb        (out_strb[2]),
    .out_last        (out_last[2]),
    .out_credit      (out_credit[2]),
    .done_valid      (done_valid[2]),
    .done_ctx        (done_ctx[2]),
    .done_tag        (done_tag[2]),
    .done_status     (done_status[2]),
    .done_maci       (done_maci[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  pdcp_lane u_lane3 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[3]),
    .wo_valid        (wo_valid[3]),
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
    .rk_valid        (rk_valid[3]),
    .rk_inval        (rk_inval[3]),
    .rk_entry        (rk_entry[3]),
    .rk_row          (rk_row),
    .rk_data         (rk_data),
    .in_valid        (in_valid[3]),
    .in_ctx          (in_ctx[3]),
    .in_data         (in_data[3]),
    .in_bytes        (in_bytes[3]),
    .in_last         (in_last[3]),
    .in_credit       (in_credit[3]),
    .out_valid       (out_valid[3]),
    .out_ctx         (out_ctx[3]),
    .out_data        (out_data[3]),
    .out_strb        (out_strb[3]),
    .out_last        (out_last[3]),
    .out_credit      (out_credit[3]),
    .done_valid      (done_valid[3]),
    .done_ctx        (done_ctx[3]),
    .done_tag        (done_tag[3]),
    .done_status     (done_status[3]),
    .done_maci       (done_maci[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  // The flow stitches the top's own chains onto the last eight pins.
  assign scan_out[63:32] = 32'd0;

endmodule
