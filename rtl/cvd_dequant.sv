// FP32 dequantizer

module cvd_dequant (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load_1,
  input  logic        load_2,
  input  logic        zero_2,
  input  logic [31:0] min_in,
  input  logic [7:0]  step_in,
  input  logic [15:0] q_in,
  output logic [31:0] result
);

  // Unpack the minimum corner and flush a subnormal to zero
  logic        min_sign;
  logic [7:0]  min_exponent;
  logic        min_zero;
  logic [23:0] min_significand;
  logic [9:0]  min_scale;

  assign min_sign = min_in[31];
  assign min_exponent = min_in[30:23];
  assign min_zero = (min_exponent == 8'd0);
  assign min_significand = min_zero ? 24'd0 : {1'b1, min_in[22:0]};
  assign min_scale = {2'b00, min_exponent} - 10'd127;

  // Find the lowest set bit of the minimum's aligner input
  logic [5:0]  min_low;

  always_comb begin
    min_low = 6'd63;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (min_significand[bit_index]) begin
        min_low = 6'(bit_index + 3);
      end
    end
  end

  // Normalize the product q x 2^step
  logic        q_zero;
  logic [3:0]  q_lead;
  logic [15:0] q_normal;
  logic [3:0]  q_trailing;
  logic [5:0]  step_low;
  logic [23:0] step_significand;
  logic [9:0]  step_scale;

  assign q_zero = (q_in == 16'd0);

  always_comb begin
    q_lead = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (q_in[bit_index]) begin
        q_lead = 4'(15 - bit_index);
      end
    end
  end

  always_comb begin
    q_trailing = 4'd0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (q_in[bit_index]) begin
        q_trailing = 4'(bit_index);
      end
    end
  end

  assign q_normal = q_in << q_lead;
  assign step_low = q_zero ? 6'd63 : (6'd11 + {2'd0, q_lead} + {2'd0, q_trailing});
  assign step_significand = {q_normal, 8'd0};
  assign step_scale = {{2{step_in[7]}}, step_in} + 10'd15 - {6'd0, q_lead};

  // Order the operands by magnitude
  logic        min_larger;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic [9:0]  large_scale;
  logic [9:0]  scale_difference;
  logic [5:0]  small_low;
  logic        small_nonzero;

  assign min_larger = q_zero | (~min_zero & ({~min_scale[9], min_scale[8:0], min_significand} >= {~step_scale[9], step_scale[8:0], step_significand}));
  assign large_significand = min_larger ? min_significand : step_significand;
  assign small_significand = min_larger ? step_significand : min_significand;
  assign large_scale = min_larger ? min_scale : step_scale;
  assign scale_difference = min_larger ? (min_scale - step_scale) : (step_scale - min_scale);
  assign small_low = min_larger ? step_low : min_low;
  assign small_nonzero = min_larger ? ~q_zero : ~min_zero;

  // Align the smaller operand and fold the bits shifted out into a sticky bit
  // The sticky bit compares the shift with the operand's lowest set bit, because a mask and OR tree is too slow here
  logic        align_far;
  logic [4:0]  align_amount;
  logic [26:0] small_wide;
  logic [26:0] small_shifted;
  logic        small_sticky;
  logic [26:0] small_aligned;

  assign align_far = |scale_difference[9:5];
  assign align_amount = scale_difference[4:0];
  assign small_wide = {small_significand, 3'd0};
  assign small_shifted = align_far ? 27'd0 : (small_wide >> align_amount);
  assign small_sticky = align_far ? small_nonzero : ({1'b0, align_amount} > small_low);
  assign small_aligned = {small_shifted[26:1], small_shifted[0] | small_sticky};

  // Stage 1 registers
  logic        stage_1_clk;
  logic [23:0] large_significand_1;
  logic [26:0] small_aligned_1;
  logic [9:0]  large_scale_1;
  logic        sign_1;
  logic        subtract_1;

  cvd_clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (load_1 | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    large_significand_1 <= large_significand;
    small_aligned_1 <= small_aligned;
    large_scale_1 <= large_scale;
    sign_1 <= min_larger & min_sign;
    subtract_1 <= min_sign;
  end

  // Add or subtract the aligned operands
  logic [27:0] sum;

  assign sum = subtract_1 ? ({1'b0, large_significand_1, 3'd0} - {1'b0, small_aligned_1}) : ({1'b0, large_significand_1, 3'd0} + {1'b0, small_aligned_1});

  // Normalize the sum
  logic [4:0]  sum_lead;
  logic [27:0] sum_normal;
  logic        sum_zero;

  always_comb begin
    sum_lead = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (sum[bit_index]) begin
        sum_lead = 5'(27 - bit_index);
      end
    end
  end

  assign sum_normal = sum << sum_lead;
  assign sum_zero = ~sum_normal[27];

  // Round to nearest even
  // A carry out of the fraction leaves it zero and moves the exponent up by one
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;

  assign guard = sum_normal[3];
  assign sticky = |sum_normal[2:0];
  assign round_up = guard & (sticky | sum_normal[4]);
  assign rounded = {1'b0, sum_normal[26:4]} + {23'd0, round_up};

  // Check the exponent range and pack
  logic [9:0]  result_scale;
  logic        overflow;
  logic        underflow;
  logic [7:0]  result_exponent;
  logic [31:0] result_next;

  assign result_scale = large_scale_1 + 10'd1 - {5'd0, sum_lead} + {9'd0, rounded[23]};
  assign overflow = ~result_scale[9] & (result_scale[8:0] >= 9'd128);
  assign underflow = result_scale[9] & (result_scale[8:0] < 9'd386);
  assign result_exponent = result_scale[7:0] + 8'd127;

  always_comb begin
    if (sum_zero) begin
      result_next = 32'd0;
    end
    else if (overflow) begin
      result_next = {sign_1, 8'hFF, 23'd0};
    end
    else if (underflow) begin
      result_next = {sign_1, 31'd0};
    end
    else begin
      result_next = {sign_1, result_exponent, rounded[22:0]};
    end
  end

  // Stage 2 output register, cleared instead of loaded for a triangle with an error
  logic stage_2_clk;

  cvd_clock_gate u_gate_2 (
    .clk       (clk),
    .enable    (load_2 | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    if (rst | zero_2) begin
      result <= 32'd0;
    end
    else begin
      result <= result_next;
    end
  end

endmodule
