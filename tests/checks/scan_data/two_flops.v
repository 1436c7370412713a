module two_flops (clk, rst_n, scan_en, test_hold, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input test_hold;
  input d;
  output q;
  wire hop;
  sg13g2_sdfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(d), .SCD(d), .SCE(scan_en), .Q(hop));
  sg13g2_sdfrbpq_1 second (.CLK(clk), .RESET_B(rst_n), .D(hop), .SCD(hop), .SCE(test_hold), .Q(q));
endmodule
