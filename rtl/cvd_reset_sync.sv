// Reset synchronizer

module cvd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic stage_1;
  logic stage_2;

  // Sample the reset port on the clock alone, because no ASAP7 scan flip-flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage_1 <= rst_n_async;
    stage_2 <= stage_1;
  end

  // Bypass the synchronizer in scan mode so the tester controls reset directly
  assign rst = scan_mode ? ~rst_n_async : ~stage_2;

endmodule
