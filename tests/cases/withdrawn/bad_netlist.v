module x(input a);
  fakeram7_64x256 u_bad (.clk(a));
endmodule
