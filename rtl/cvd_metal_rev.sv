// Metal revision ties

module cvd_metal_rev #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  // Place both ties of every bit, so that a metal-only change can move the bit to the other tie or to a
  // spare cell without new base layers
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low)
    );

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule
