module bank_pair (clk, addr, wdata, rdata);
  input clk;
  input [7:0] addr;
  input [63:0] wdata;
  output [127:0] rdata;

  fakeram7_128x64 bank_low (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr[6:0]), .wd_in(wdata), .rd_out(rdata[63:0]));
  fakeram_256x64 bank_high (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(wdata), .rd_out(rdata[127:64]));
endmodule
