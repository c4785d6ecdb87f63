module gully_stag (clk, scan_in, scan_out);
  input clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  SDFHx1_ASAP7_75t_L \u_a.state[0]$_DFF_P_  (.CLK(clk));
  SDFHx1_ASAP7_75t_L \u_a.state[1]$_DFF_P_  (.CLK(clk));
endmodule
