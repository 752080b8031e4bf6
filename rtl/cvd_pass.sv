// Ray-state pass-through

module cvd_pass (
  input  logic         clk,
  input  logic [257:0] ray_state_in,
  output logic [257:0] ray_state_out
);

  logic [257:0] stage_1;
  logic [257:0] stage_2;

  always_ff @(posedge clk) begin
    stage_1 <= ray_state_in;
    stage_2 <= stage_1;
  end

  assign ray_state_out = stage_2;

endmodule
