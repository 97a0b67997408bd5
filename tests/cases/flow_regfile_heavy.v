// Check input for scripts/check_regfile_share: the register file outweighs the rest.
module \pda_tile_regfile$pda_tile.u_regfile (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1] (.CLK(clk), .D(d[1]), .QN(q[1]));
endmodule

module pda_tile(clk, a, y);
  input clk;
  input [1:0] a;
  output [1:0] y;
  wire [1:0] d;
  INVx1_ASAP7_75t_R u_inv0 (.A(a[0]), .Y(d[0]));
  INVx1_ASAP7_75t_R u_inv1 (.A(a[1]), .Y(d[1]));
  \pda_tile_regfile$pda_tile.u_regfile  u_regfile (.clk(clk), .d(d), .q(y));
endmodule
