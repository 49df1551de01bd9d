// pdcp_sram_sp against its mutant, both on the behavioural macro model
module sram_miter #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter bit RESET_IDLE = 0,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 ce,
  input logic                 we,
  input logic [ADDR_BITS-1:0] addr,
  input logic [WIDTH-1:0]     wdata
);
  logic [WIDTH-1:0] gold_rdata;
  logic [WIDTH-1:0] gate_rdata;

  pdcp_sram_sp #(.DEPTH(DEPTH), .WIDTH(WIDTH)) gold (.*, .rdata(gold_rdata));
  pdcp_sram_sp_mutant #(.DEPTH(DEPTH), .WIDTH(WIDTH)) gate (.*, .rdata(gate_rdata));

  logic first_cycle = 1'b1;
  logic issued;
  logic landed;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    issued <= rst_n && ce && !we;
    landed <= issued;
  end

  // read data two cycles after a read made out of reset, which is when the pool takes it
  always_comb begin
    if (landed) landed_equal: assert (gold_rdata == gate_rdata);
  end

  // with no read while in reset, read data in every cycle
  if (RESET_IDLE) begin : g_reset_idle
    always_comb begin
      if (!rst_n) reset_idle: assume (!(ce && !we));
      rdata_equal: assert (gold_rdata == gate_rdata);
`ifndef OUTPUTS_ONLY
      if (!gold.read_pending) held_word: assert (gold.rdata_q == gold.macro_rdata);
`endif
    end
  end

`ifndef OUTPUTS_ONLY
  always_comb begin
    macro_word: assert (gold.macro_rdata == gate.macro_rdata);
    if (gold.read_pending) pending_kept: assert (gate.read_pending);
  end
`endif

  // macro contents start equal and stay so
  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    for (genvar w = 0; w < DEPTH; w++) begin : g_word
      always_comb begin
        if (first_cycle) assume (gold.g_128x64.u_macro.mem[w] == gate.g_128x64.u_macro.mem[w]);
`ifndef OUTPUTS_ONLY
        macro_equal: assert (gold.g_128x64.u_macro.mem[w] == gate.g_128x64.u_macro.mem[w]);
`endif
      end
    end
  end else if (DEPTH == 256 && WIDTH == 128) begin : g_256x128
    for (genvar w = 0; w < DEPTH; w++) begin : g_word
      always_comb begin
        if (first_cycle) assume (gold.g_256x128.u_macro.mem[w] == gate.g_256x128.u_macro.mem[w]);
`ifndef OUTPUTS_ONLY
        macro_equal: assert (gold.g_256x128.u_macro.mem[w] == gate.g_256x128.u_macro.mem[w]);
`endif
      end
    end
  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
    for (genvar w = 0; w < DEPTH; w++) begin : g_word
      always_comb begin
        if (first_cycle) assume (gold.g_256x64.u_macro.mem[w] == gate.g_256x64.u_macro.mem[w]);
`ifndef OUTPUTS_ONLY
        macro_equal: assert (gold.g_256x64.u_macro.mem[w] == gate.g_256x64.u_macro.mem[w]);
`endif
      end
    end
  end else begin : g_64x256
    for (genvar w = 0; w < DEPTH; w++) begin : g_word
      always_comb begin
        if (first_cycle) assume (gold.g_64x256.u_macro.mem[w] == gate.g_64x256.u_macro.mem[w]);
`ifndef OUTPUTS_ONLY
        macro_equal: assert (gold.g_64x256.u_macro.mem[w] == gate.g_64x256.u_macro.mem[w]);
`endif
      end
    end
  end
endmodule
