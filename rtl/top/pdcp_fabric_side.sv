// Fabric side of the engine: the reset synchronizers and every unit on fabric_clk with its crossing.
// A reset of either pin resets both domains through their own synchronizers. The AXI channels run on
// the fabric pin alone, so after a core reset they keep going until every owed R beat and B response
// has been taken and dropped, and the command port stays closed until then.
module pdcp_fabric_side (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         test_mode,

  output logic         core_rst_n_sync,
  output logic         fabric_rst_n_sync,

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

  output logic         cmdq_valid,
  input  logic         cmdq_ready,
  output logic         cmdq_last,
  output logic [63:0]  cmdq_data,

  input  logic         cplq_valid,
  output logic         cplq_ready,
  input  logic [63:0]  cplq_data,
  output logic [3:0]   cpl_departed,

  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [5:0]   ar_id,
  input  logic [39:0]  ar_addr,
  input  logic [1:0]   ar_len,

  output logic         r_valid,
  input  logic         r_ready,
  output logic [5:0]   r_id,
  output logic [255:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,

  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [1:0]   aw_id,
  input  logic [39:0]  aw_addr,
  input  logic [1:0]   aw_len,

  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,
  input  logic [31:0]  w_strb,
  input  logic         w_last,

  output logic         b_valid,
  input  logic         b_ready,
  output logic [1:0]   b_id,
  output logic [1:0]   b_resp
);

  logic fabric_only_rst_n;
  logic core_running;
  logic draining;
  logic draining_next;
  logic drop;
  logic command_accept;
  logic read_idle;
  logic write_idle;

  // reset synchronizers
  pdcp_reset_sync #(
    .PINS(2)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .pin_rst_n ({core_rst_n, fabric_rst_n}),
    .rst_n     (core_rst_n_sync)
  );

  pdcp_reset_sync #(
    .PINS(2)
  ) u_fabric_reset_sync (
    .clk       (fabric_clk),
    .test_mode (test_mode),
    .pin_rst_n ({core_rst_n, fabric_rst_n}),
    .rst_n     (fabric_rst_n_sync)
  );

  pdcp_reset_sync #(
    .PINS(1)
  ) u_fabric_only_reset_sync (
    .clk       (fabric_clk),
    .test_mode (test_mode),
    .pin_rst_n (fabric_rst_n),
    .rst_n     (fabric_only_rst_n)
  );

  // The command port opens only once the core domain is seen out of reset as well, because the core
  // synchronizer can release after the fabric one
  pdcp_sync_bit #(
    .STAGES(2)
  ) u_core_running_sync (
    .clk (fabric_clk),
    .d   (core_rst_n_sync),
    .q   (core_running)
  );

  // drain after a reset
  assign draining_next = !fabric_rst_n_sync || (draining && !(read_idle && write_idle));

  always_ff @(posedge fabric_clk) begin
    if (!fabric_only_rst_n) begin
      draining <= 1'b1;
    end else begin
      draining <= draining_next;
    end
  end

  assign drop = !fabric_rst_n_sync || draining;
  assign command_accept = !draining_next && core_running;

  // units
  pdcp_command_ingress u_command_ingress (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n_sync),
    .fabric_only_rst_n (fabric_only_rst_n),
    .accept            (command_accept),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_last          (cmd_last),
    .cmd_data          (cmd_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_sync),
    .cmdq_valid        (cmdq_valid),
    .cmdq_ready        (cmdq_ready),
    .cmdq_last         (cmdq_last),
    .cmdq_data         (cmdq_data)
  );

  pdcp_completion_egress u_completion_egress (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .cplq_valid   (cplq_valid),
    .cplq_ready   (cplq_ready),
    .cplq_data    (cplq_data),
    .cpl_departed (cpl_departed),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n_sync),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data)
  );

  pdcp_axi_read u_axi_read (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_sync),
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
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n_sync),
    .fabric_only_rst_n (fabric_only_rst_n),
    .drop              (drop),
    .idle              (read_idle),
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
    .m_axi_rready      (m_axi_rready)
  );

  pdcp_axi_write u_axi_write (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_sync),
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
    .b_resp            (b_resp),
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n_sync),
    .fabric_only_rst_n (fabric_only_rst_n),
    .drop              (drop),
    .idle              (write_idle),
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
    .m_axi_bready      (m_axi_bready)
  );

endmodule
