// LVT integrated clock gate
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  // Follow the Liberty state table: open while CLK is low, hold while it is high
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end
    else if (CLK !== 1'b1) begin
      enable_latched = (enable_latched === (ENA | SE)) ? enable_latched : 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
