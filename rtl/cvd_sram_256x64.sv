// 256x64 SRAM wrapper

module cvd_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Clock the macro only for an access. The enable is held low during shift, because a gate opened by
  // scan_en would clock the macro and write it from the shifting flip-flops.
  logic macro_clk;

  cvd_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce & ~scan_en),
    .scan_en   (1'b0),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
