// Hardened block of the timing view test: a memory and a clock gate one
// buffer down the clock, flip-flops two and three buffers down and behind
// the gate, and a ring register
module tv_block(clk, ring_clk, en, d, q, ring_q);
  input clk, ring_clk, en, d;
  output q, ring_q;
  wire c1, c2, c3, gc, q0, q1;
  BUFx2_ASAP7_75t_R b1(.A(clk), .Y(c1));
  fakeram_256x64 u_ram(.clk(c1));
  BUFx2_ASAP7_75t_R b2(.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R b3(.A(c2), .Y(c3));
  ICGx1_ASAP7_75t_R cg(.CLK(c1), .ENA(en), .SE(1'b0), .GCLK(gc));
  DFFHQNx1_ASAP7_75t_R r1(.CLK(c2), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_R r2(.CLK(c3), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R r3(.CLK(gc), .D(q1), .QN(q));
  DFFHQNx1_ASAP7_75t_R r4(.CLK(ring_clk), .D(d), .QN(ring_q));
endmodule
