module retimed_pair (clk, scan_en, scan_in, a, b, c, y);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  output y;
  wire select_n;
  wire held_n;

  AOI21x1_ASAP7_75t_SL u_select (.A1(a), .A2(b), .B(c), .Y(select_n));
  SDFHx1_ASAP7_75t_R u_held (.CLK(clk), .D(select_n), .SE(scan_en), .SI(scan_in), .QN(held_n));
  INVx2_ASAP7_75t_R u_out (.A(held_n), .Y(y));
endmodule
