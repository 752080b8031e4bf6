// Reset synchronizer

module cvd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic port_rst,
  output logic rst
);

  logic stage_1;
  logic stage_2;
  logic stage_3;

  // Sample the reset port on the clock alone, because no ASAP7 scan flip-flop has an asynchronous reset
  always_ff @(posedge clk) begin
    stage_1 <= rst_n_async;
    stage_2 <= stage_1;
  end

  // Delay the logic's reset a cycle behind the port flip-flops' reset, so that no port is ready at the edge
  // where the logic is first reset
  always_ff @(posedge clk) begin
    stage_3 <= stage_2;
  end

  // Bypass the synchronizer in scan mode so the tester controls reset directly
  assign port_rst = scan_mode ? ~rst_n_async : ~stage_2;
  assign rst = scan_mode ? ~rst_n_async : ~stage_3;

endmodule
