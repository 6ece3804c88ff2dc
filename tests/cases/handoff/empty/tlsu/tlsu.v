module tlsu(input clk_core);
endmodule
