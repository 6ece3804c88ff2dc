module y(input a);
  fakeregfile_128x64 u_ok (.rclk(a));
endmodule
