// Own test input for check-port-hold: one register whose input and output ports meet it directly,
// so that each gets a port buffer of its own (flow/scripts/port_buffers.tcl). The clock meets a
// buffer, as a clock port meets its tree, and gets none.
module port_hold (clk, d, q);
  input clk;
  input d;
  output q;
  wire ck;
  BUFx2_ASAP7_75t_L c0 (.A(clk), .Y(ck));
  DFFHQNx1_ASAP7_75t_L r0 (.CLK(ck), .D(d), .QN(q));
endmodule
