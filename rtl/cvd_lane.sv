// Vertex lane

module cvd_lane #(
  parameter int WAITERS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Request from the intake, checked in the cycle it arrives
  input  logic        request_valid,
  input  logic [5:0]  request_tag,
  input  logic [3:0]  request_slot,
  input  logic [5:0]  request_vertex,
  input  logic        request_error,
  input  logic        request_memo_hit,
  output logic        queue_offer,
  output logic        queue_push,
  output logic [1:0]  queue_bank,
  output logic [7:0]  queue_row,
  output logic [5:0]  queue_tag,
  output logic        miss_push,
  output logic        error_mark,
  output logic [5:0]  error_tag,

  // Walk assignment from the miss queue
  input  logic        assign_valid,
  input  logic        assign_start,
  input  logic [3:0]  assign_slot,
  input  logic [2:0]  assign_group,
  input  logic [3:0]  assign_gen,
  input  logic [5:0]  assign_tag,
  input  logic [2:0]  assign_index,
  input  logic [7:0]  assign_group_valid,
  output logic        walk_active,
  output logic [3:0]  walk_slot,
  output logic [2:0]  walk_group,
  output logic        walk_space,

  // Directory group read
  output logic        dir_req,
  output logic [7:0]  dir_row,
  input  logic        dir_grant,
  input  logic        dir_rvalid,
  input  logic [127:0] dir_rdata,

  // Stream window fetch
  output logic        str_req,
  output logic [1:0]  str_bank,
  output logic [7:0]  str_row_low,
  output logic [7:0]  str_row_high,
  input  logic        str_grant,
  input  logic [127:0] str_window,

  // Memo write of every built vertex
  output logic        memo_write_valid,
  output logic [1:0]  memo_write_bank,
  output logic [7:0]  memo_write_row,
  output logic [3:0]  memo_write_gen,
  output logic [48:0] memo_write_data,

  // Result delivery to the assembly buffer
  output logic        deliver_valid,
  output logic [5:0]  deliver_tag,
  output logic [48:0] deliver_data,
  input  logic        deliver_grant
);

  // Check the request: errors and memo hits never reach the walk engine
  assign queue_offer = request_valid;
  assign queue_push = request_valid & ~request_error & request_memo_hit;
  assign queue_bank = request_vertex[1:0];
  assign queue_row = {request_slot, request_vertex[5:2]};
  assign queue_tag = request_tag;
  assign miss_push = request_valid & ~request_error & ~request_memo_hit;
  assign error_mark = request_valid & request_error;
  assign error_tag = request_tag;

  // Gate the walk datapath while the lane is idle
  logic lane_clk;

  cvd_clock_gate u_gate (
    .clk       (clk),
    .enable    (walk_active | assign_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Walk control state
  logic       params_ready;
  logic       dir_pending;
  logic [3:0] walk_gen;
  logic [2:0] walk_max;
  logic [7:0] walk_known;

  // Group parameters
  logic [5:0]  stride;
  logic [4:0]  y_skip;
  logic [5:0]  z_skip;
  logic [4:0]  group_width_x;
  logic [4:0]  group_width_y;
  logic [4:0]  group_width_z;

  // Decode the widths straight from the directory row
  logic [4:0]  width_x;
  logic [4:0]  width_y;
  logic [4:0]  width_z;

  assign width_x = dir_rdata[88:84];
  assign width_y = dir_rdata[93:89];
  assign width_z = dir_rdata[98:94];

  always_ff @(posedge lane_clk) begin
    if (dir_rvalid) begin
      stride <= 6'd9 + {1'b0, width_x} + {1'b0, width_y} + {1'b0, width_z};
      y_skip <= 5'd9 + width_x;
      z_skip <= 6'd9 + {1'b0, width_x} + {1'b0, width_y};
      group_width_x <= width_x;
      group_width_y <= width_y;
      group_width_z <= width_z;
    end
  end

  // Fetch position of the next vertex
  logic [3:0]  fetch_index;
  logic [12:0] fetch_position;
  logic [5:0]  fetch_word_high;

  assign str_req = walk_active & params_ready & (fetch_index <= {1'b0, walk_max});
  assign str_bank = fetch_position[7:6];
  assign str_row_low = {walk_slot, fetch_position[11:8]};
  assign fetch_word_high = fetch_position[11:6] + 6'd1;
  assign str_row_high = {walk_slot, fetch_word_high[5:2]};

  always_ff @(posedge lane_clk) begin
    if (dir_rvalid) begin
      fetch_index <= 4'd0;
      fetch_position <= {1'b0, dir_rdata[83:72]};
    end
    else if (str_req & str_grant) begin
      fetch_index <= fetch_index + 4'd1;
      fetch_position <= fetch_position + ((fetch_index == 4'd0) ? 13'd48 : {7'd0, stride});
    end
  end

  // Window read in flight
  logic       read_valid;
  logic [2:0] read_index;
  logic [5:0] read_offset;
  logic [6:0] read_offset_y;
  logic [6:0] read_offset_z;

  always_ff @(posedge lane_clk) begin
    read_index <= fetch_index[2:0];
    read_offset <= fetch_position[5:0];
    read_offset_y <= {1'b0, fetch_position[5:0]} + ((fetch_index == 4'd0) ? 7'd16 : {2'b0, y_skip});
    read_offset_z <= {1'b0, fetch_position[5:0]} + ((fetch_index == 4'd0) ? 7'd32 : {1'b0, z_skip});
  end

  // Funnel-shift the window to the vertex record as it arrives, in the cycle after the read
  logic [24:0] shifted;
  logic        anchor;

  assign shifted = str_window[{1'b0, read_offset} +: 25];
  assign anchor = (read_index == 3'd0);

  // Raw fields; an anchor's three values are taken by the same shifters
  logic        raw_valid;
  logic [2:0]  raw_index;
  logic        raw_anchor;
  logic [2:0]  raw_a;
  logic [2:0]  raw_b;
  logic [2:0]  raw_c;
  logic [15:0] raw_x;
  logic [15:0] raw_y;
  logic [15:0] raw_z;

  always_ff @(posedge lane_clk) begin
    raw_index <= read_index;
    raw_anchor <= anchor;
    raw_a <= shifted[2:0];
    raw_b <= shifted[5:3];
    raw_c <= shifted[8:6];
    raw_x <= anchor ? shifted[15:0] : shifted[24:9];
    raw_y <= str_window[read_offset_y +: 16];
    raw_z <= str_window[read_offset_z +: 16];
  end

  // Sign-extend each delta at its group width
  logic [15:0] mask_x;
  logic [15:0] mask_y;
  logic [15:0] mask_z;
  logic [15:0] sign_x;
  logic [15:0] sign_y;
  logic [15:0] sign_z;

  assign mask_x = 16'((17'd1 << group_width_x) - 17'd1);
  assign mask_y = 16'((17'd1 << group_width_y) - 17'd1);
  assign mask_z = 16'((17'd1 << group_width_z) - 17'd1);
  assign sign_x = 16'(17'd1 << (group_width_x - 5'd1));
  assign sign_y = 16'(17'd1 << (group_width_y - 5'd1));
  assign sign_z = 16'(17'd1 << (group_width_z - 5'd1));

  logic [17:0] delta_x;
  logic [17:0] delta_y;
  logic [17:0] delta_z;
  logic        negative_x;
  logic        negative_y;
  logic        negative_z;

  assign negative_x = |(raw_x & sign_x);
  assign negative_y = |(raw_y & sign_y);
  assign negative_z = |(raw_z & sign_z);
  assign delta_x = negative_x ? {2'b11, raw_x | ~mask_x} : {2'b00, raw_x & mask_x};
  assign delta_y = negative_y ? {2'b11, raw_y | ~mask_y} : {2'b00, raw_y & mask_y};
  assign delta_z = negative_z ? {2'b11, raw_z | ~mask_z} : {2'b00, raw_z & mask_z};

  // Extracted fields of the vertex to build next
  logic        field_valid;
  logic [2:0]  field_index;
  logic        field_anchor;
  logic [7:0]  field_a;
  logic [7:0]  field_b;
  logic [7:0]  field_c;
  logic        field_ref_error;
  logic [17:0] field_x;
  logic [17:0] field_y;
  logic [17:0] field_z;

  always_ff @(posedge lane_clk) begin
    field_index <= raw_index;
    field_anchor <= raw_anchor;
    field_a <= 8'd1 << raw_a;
    field_b <= 8'd1 << raw_b;
    field_c <= 8'd1 << raw_c;
    field_ref_error <= (raw_a >= raw_index) | (raw_b >= raw_index) | (raw_c >= raw_index);
    field_x <= raw_anchor ? {2'b00, raw_x} : delta_x;
    field_y <= raw_anchor ? {2'b00, raw_y} : delta_y;
    field_z <= raw_anchor ? {2'b00, raw_z} : delta_z;
  end

  // Group register file, one error bit per entry
  logic [7:0][15:0] group_x;
  logic [7:0][15:0] group_y;
  logic [7:0][15:0] group_z;
  logic [7:0]       group_error;

  // Select the three references with one-hot selects decoded a cycle early
  logic [15:0] a_x;
  logic [15:0] a_y;
  logic [15:0] a_z;
  logic [15:0] b_x;
  logic [15:0] b_y;
  logic [15:0] b_z;
  logic [15:0] c_x;
  logic [15:0] c_y;
  logic [15:0] c_z;
  logic        ref_error;

  always_comb begin
    a_x = 16'd0;
    a_y = 16'd0;
    a_z = 16'd0;
    b_x = 16'd0;
    b_y = 16'd0;
    b_z = 16'd0;
    c_x = 16'd0;
    c_y = 16'd0;
    c_z = 16'd0;
    ref_error = field_ref_error;
    for (int entry = 0; entry < 8; entry++) begin
      a_x = a_x | (field_a[entry] ? group_x[entry] : 16'd0);
      a_y = a_y | (field_a[entry] ? group_y[entry] : 16'd0);
      a_z = a_z | (field_a[entry] ? group_z[entry] : 16'd0);
      b_x = b_x | (field_b[entry] ? group_x[entry] : 16'd0);
      b_y = b_y | (field_b[entry] ? group_y[entry] : 16'd0);
      b_z = b_z | (field_b[entry] ? group_z[entry] : 16'd0);
      c_x = c_x | (field_c[entry] ? group_x[entry] : 16'd0);
      c_y = c_y | (field_c[entry] ? group_y[entry] : 16'd0);
      c_z = c_z | (field_c[entry] ? group_z[entry] : 16'd0);
      ref_error = ref_error | ((field_a[entry] | field_b[entry] | field_c[entry]) & group_error[entry]);
    end
  end

  // Add a + b + ~c + delta + 1 per axis in a 4:2 carry-save stage and one 18-bit adder
  function automatic logic [17:0] chain_sum(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c, input logic [17:0] delta);
    logic [17:0] operand_a;
    logic [17:0] operand_b;
    logic [17:0] operand_c;
    logic [17:0] sum_1;
    logic [17:0] carry_1;
    logic [17:0] sum_2;
    logic [17:0] carry_2;
    operand_a = {2'b00, a};
    operand_b = {2'b00, b};
    operand_c = ~{2'b00, c};
    sum_1 = operand_a ^ operand_b ^ operand_c;
    carry_1 = {(operand_a[16:0] & operand_b[16:0]) | (operand_a[16:0] & operand_c[16:0]) | (operand_b[16:0] & operand_c[16:0]), 1'b0};
    sum_2 = sum_1 ^ carry_1 ^ delta;
    carry_2 = {(sum_1[16:0] & carry_1[16:0]) | (sum_1[16:0] & delta[16:0]) | (carry_1[16:0] & delta[16:0]), 1'b1};
    return sum_2 + carry_2;
  endfunction

  logic [17:0] sum_x;
  logic [17:0] sum_y;
  logic [17:0] sum_z;

  assign sum_x = chain_sum(a_x, b_x, c_x, field_x);
  assign sum_y = chain_sum(a_y, b_y, c_y, field_y);
  assign sum_z = chain_sum(a_z, b_z, c_z, field_z);

  // Pick the built vertex and its error
  logic [15:0] built_x;
  logic [15:0] built_y;
  logic [15:0] built_z;
  logic        built_error;

  assign built_x = field_anchor ? field_x[15:0] : sum_x[15:0];
  assign built_y = field_anchor ? field_y[15:0] : sum_y[15:0];
  assign built_z = field_anchor ? field_z[15:0] : sum_z[15:0];
  assign built_error = ~field_anchor & (ref_error | (|sum_x[17:16]) | (|sum_y[17:16]) | (|sum_z[17:16]));

  // Write the group register file
  always_ff @(posedge lane_clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (field_valid && (field_index == 3'(entry))) begin
        group_x[entry] <= built_x;
        group_y[entry] <= built_y;
        group_z[entry] <= built_z;
        group_error[entry] <= built_error;
      end
    end
  end

  // Count the vertices built so far
  logic [3:0] built_count;

  always_ff @(posedge lane_clk) begin
    if (assign_valid && assign_start) begin
      built_count <= 4'd0;
    end
    else if (field_valid) begin
      built_count <= {1'b0, field_index} + 4'd1;
    end
  end

  // Send every built vertex to the memo unless it was valid when the walk was asked for
  always_ff @(posedge lane_clk) begin
    memo_write_bank <= field_index[1:0];
    memo_write_row <= {walk_slot, walk_group, field_index[2]};
    memo_write_gen <= walk_gen;
    memo_write_data <= {built_error, built_z, built_y, built_x};
  end

  // Waiting requests of this walk
  logic [WAITERS-1:0]      waiter_valid;
  logic [WAITERS-1:0][5:0] waiter_tag;
  logic [WAITERS-1:0][2:0] waiter_index;

  // Find a free waiter entry for an assignment
  logic [$clog2(WAITERS)-1:0] free_waiter;

  always_comb begin
    free_waiter = '0;
    for (int entry = WAITERS - 1; entry >= 0; entry--) begin
      if (!waiter_valid[entry]) begin
        free_waiter = entry[$clog2(WAITERS)-1:0];
      end
    end
  end

  // Find the first waiter whose vertex is built
  logic                       ready_found;
  logic [$clog2(WAITERS)-1:0] ready_waiter;

  always_comb begin
    ready_found = 1'b0;
    ready_waiter = '0;
    for (int entry = WAITERS - 1; entry >= 0; entry--) begin
      if (waiter_valid[entry] && ({1'b0, waiter_index[entry]} < built_count)) begin
        ready_found = 1'b1;
        ready_waiter = entry[$clog2(WAITERS)-1:0];
      end
    end
  end

  // Move a ready waiter to the delivery register when it is free
  logic deliver_load;

  assign deliver_load = ready_found & (~deliver_valid | deliver_grant);

  logic [WAITERS-1:0] waiter_valid_next;

  always_comb begin
    waiter_valid_next = waiter_valid;
    if (deliver_load) begin
      waiter_valid_next[ready_waiter] = 1'b0;
    end
    if (assign_valid) begin
      waiter_valid_next[free_waiter] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiter_valid <= '0;
    end
    else begin
      waiter_valid <= waiter_valid_next;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (assign_valid) begin
      waiter_tag[free_waiter] <= assign_tag;
      waiter_index[free_waiter] <= assign_index;
    end
  end

  // Keep room for one more waiter
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_space <= 1'b0;
    end
    else begin
      walk_space <= ~&waiter_valid_next;
    end
  end

  // Delivery register
  logic deliver_valid_next;

  assign deliver_valid_next = deliver_load | (deliver_valid & ~deliver_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver_valid <= 1'b0;
    end
    else begin
      deliver_valid <= deliver_valid_next;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (deliver_load) begin
      deliver_tag <= waiter_tag[ready_waiter];
      deliver_data <= {group_error[waiter_index[ready_waiter]], group_z[waiter_index[ready_waiter]], group_y[waiter_index[ready_waiter]], group_x[waiter_index[ready_waiter]]};
    end
  end

  // Walk set-up on a start, and the highest vertex wanted
  always_ff @(posedge lane_clk) begin
    if (assign_valid && assign_start) begin
      walk_slot <= assign_slot;
      walk_group <= assign_group;
      walk_gen <= assign_gen;
      walk_max <= assign_index;
      walk_known <= assign_group_valid;
    end
    else if (assign_valid && (assign_index > walk_max)) begin
      walk_max <= assign_index;
    end
  end

  // Group row read request
  assign dir_req = dir_pending;
  assign dir_row = {walk_slot, 1'b0, walk_group};

  // End the walk once every waiter has its vertex
  logic walk_done;

  assign walk_done = (waiter_valid_next == '0) & ~deliver_valid_next & ~read_valid & ~raw_valid & ~field_valid & ~str_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      dir_pending <= 1'b0;
      params_ready <= 1'b0;
      read_valid <= 1'b0;
      raw_valid <= 1'b0;
      field_valid <= 1'b0;
      memo_write_valid <= 1'b0;
    end
    else begin
      if (assign_valid && assign_start) begin
        walk_active <= 1'b1;
        dir_pending <= 1'b1;
        params_ready <= 1'b0;
      end
      else begin
        if (walk_active && params_ready && walk_done) begin
          walk_active <= 1'b0;
          params_ready <= 1'b0;
        end
        if (dir_grant) begin
          dir_pending <= 1'b0;
        end
        if (dir_rvalid) begin
          params_ready <= 1'b1;
        end
      end
      read_valid <= str_req & str_grant;
      raw_valid <= read_valid;
      field_valid <= raw_valid;
      memo_write_valid <= field_valid & ~walk_known[field_index];
    end
  end

endmodule
