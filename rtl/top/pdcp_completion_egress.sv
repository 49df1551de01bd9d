// Completion egress: completions from the core domain cross an asynchronous FIFO into the port register
module pdcp_completion_egress (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        cplq_valid,
  output logic        cplq_ready,
  input  logic [63:0] cplq_data,
  output logic [3:0]  cpl_departed,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_data
);

  logic        fifo_valid;
  logic        fifo_take;
  logic [63:0] fifo_word;
  logic        port_valid;
  logic        departure;
  logic [3:0]  departed_count;
  logic [3:0]  departed_gray;
  logic [3:0]  departed_gray_seen;
  logic [3:0]  departed_seen;
  logic [3:0]  departed_now;

  // crossing
  pdcp_async_fifo #(
    .WIDTH(64),
    .DEPTH(8)
  ) u_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_valid (cplq_valid),
    .write_ready (cplq_ready),
    .write_data  (cplq_data),
    .write_level (),
    .read_clk    (fabric_clk),
    .read_rst_n  (fabric_rst_n),
    .read_valid  (fifo_valid),
    .read_take   (fifo_take),
    .read_data   (fifo_word)
  );

  // port register
  assign fifo_take = fifo_valid && (!port_valid || cpl_ready);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      port_valid <= 1'b0;
    end else if (!port_valid || cpl_ready) begin
      port_valid <= fifo_valid;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fifo_take) begin
      cpl_data <= fifo_word;
    end
  end

  assign cpl_valid = port_valid && fabric_rst_n;

  // departures back to the core
  // The parser frees a tag only once its completion has left the port, so completions taken at the
  // port are counted here in Gray code and the count crosses back to the core clock. Four bits hold
  // as long as fewer than 16 completions leave within one core cycle.
  assign departure = cpl_valid && cpl_ready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      departed_count <= 4'd0;
      departed_gray <= 4'd0;
    end else if (departure) begin
      departed_count <= departed_count + 4'd1;
      departed_gray <= (departed_count + 4'd1) ^ ((departed_count + 4'd1) >> 1);
    end
  end

  pdcp_sync_vector #(
    .WIDTH(4)
  ) u_departed_sync (
    .clk (core_clk),
    .d   (departed_gray),
    .q   (departed_gray_seen)
  );

  assign departed_now = {departed_gray_seen[3],
                         ^departed_gray_seen[3:2],
                         ^departed_gray_seen[3:1],
                         ^departed_gray_seen[3:0]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      departed_seen <= 4'd0;
      cpl_departed <= 4'd0;
    end else begin
      departed_seen <= departed_now;
      cpl_departed <= departed_now - departed_seen;
    end
  end

endmodule
