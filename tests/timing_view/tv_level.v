// Level of the timing view test: the block behind a clock buffer, and
// flip-flops of the level's own on each clock port
module tv_level(clk, ring_clk, en, d, q, q2, ring_q, ring_q2);
  input clk, ring_clk, en, d;
  output q, q2, ring_q, ring_q2;
  wire c1, r1c;
  BUFx2_ASAP7_75t_R b1(.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R b2(.A(ring_clk), .Y(r1c));
  tv_block u_block(.clk(c1), .ring_clk(r1c), .en(en), .d(d), .q(q), .ring_q(ring_q));
  DFFHQNx1_ASAP7_75t_R r1(.CLK(clk), .D(d), .QN(q2));
  DFFHQNx1_ASAP7_75t_R r2(.CLK(ring_clk), .D(d), .QN(ring_q2));
endmodule
