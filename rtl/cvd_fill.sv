// Cluster fill parser

module cvd_fill (
  input  logic              clk,
  input  logic              port_rst,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              fill_tvalid,
  output logic              fill_tready,
  input  logic [127:0]      fill_tdata,
  input  logic              fill_tlast,
  output logic              dir_wr_req,
  input  logic              dir_wr_grant,
  output logic [7:0]        dir_wr_row,
  output logic [127:0]      dir_wr_data,
  output logic              str_wr_req,
  input  logic              str_wr_grant,
  output logic [7:0]        str_wr_row,
  output logic              str_wr_pair,
  output logic [127:0]      str_wr_data,
  output logic [15:0]       slot_valid,
  output logic [15:0][95:0] slot_min,
  output logic [15:0][7:0]  slot_step,
  output logic [15:0][5:0]  slot_vcount_m1,
  output logic [15:0][5:0]  slot_tcount_m1,
  output logic [15:0][3:0]  slot_gen,
  output logic              memo_clear,
  output logic [3:0]        memo_clear_slot,
  input  logic [15:0]       slot_busy,
  output logic              hit_hold,
  output logic              fill_active,
  output logic              ev_fill_done,
  output logic              ev_fill_error,
  output logic [2:0]        fill_error_cause
);

  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_FORMAT = 3'd1;
  localparam logic [2:0] CAUSE_CORNER = 3'd2;
  localparam logic [2:0] CAUSE_WIDTH = 3'd3;
  localparam logic [2:0] CAUSE_OFFSET = 3'd4;
  localparam logic [2:0] CAUSE_LAST = 3'd5;

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_DRAIN,
    PARSE_BODY,
    PARSE_CLOSE
  } parse_state_t;

  parse_state_t state;

  // Beat buffer
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_header;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_last;
  logic         spare_header;
  logic         expect_header;
  logic         push;
  logic         pop;
  logic         head_valid_next;
  logic         spare_valid_next;

  assign push = fill_tvalid & fill_tready;

  // Keep the two entries in arrival order
  always_comb begin
    if (pop) begin
      head_valid_next = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else begin
      head_valid_next = head_valid | push;
      spare_valid_next = spare_valid | (head_valid & push);
    end
  end

  // Offer a beat only while the spare entry will be free
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      expect_header <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      if (push) begin
        expect_header <= fill_tlast;
      end
    end
  end

  // Keep fill_tready low while the port flip-flops' reset or the parser's reset is applied
  always_ff @(posedge clk) begin
    if (port_rst | rst) begin
      fill_tready <= 1'b0;
    end else begin
      fill_tready <= ~spare_valid_next;
    end
  end

  // Load a free entry from the port on every cycle, so that fill_tvalid drives no data enable. The entries'
  // gate opens for an offered beat or a held one, and an entry loaded while both are absent is never used.
  logic buffer_clk;

  cvd_clock_gate buffer_gate (
    .clk       (clk),
    .enable    (fill_tvalid | head_valid),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (~head_valid | pop) begin
      head_data <= spare_valid ? spare_data : fill_tdata;
      head_last <= spare_valid ? spare_last : fill_tlast;
      head_header <= spare_valid ? spare_header : expect_header;
    end
    if (~spare_valid | pop) begin
      spare_data <= fill_tdata;
      spare_last <= fill_tlast;
      spare_header <= expect_header;
    end
  end

  // Header checks
  logic       format_bad;
  logic       corner_bad;
  logic [2:0] header_check;

  assign format_bad = head_data[2:0] != 3'b101;
  assign corner_bad = (&head_data[62:55]) | (&head_data[94:87]) | (&head_data[126:119]);

  always_comb begin
    if (format_bad) begin
      header_check = CAUSE_FORMAT;
    end else if (corner_bad) begin
      header_check = CAUSE_CORNER;
    end else if (head_last) begin
      header_check = CAUSE_LAST;
    end else begin
      header_check = CAUSE_NONE;
    end
  end

  // Packet header registers
  logic        header_capture;
  logic        header_clk;
  logic [95:0] packet_min;
  logic [7:0]  packet_step;
  logic [5:0]  packet_vcount_m1;
  logic [5:0]  packet_tcount_m1;
  logic [3:0]  packet_slot;
  logic [4:0]  packet_length_m1;
  logic [2:0]  header_cause;

  assign header_capture = (state == PARSE_IDLE) & head_valid;

  cvd_clock_gate header_gate (
    .clk       (clk),
    .enable    (header_capture | rst),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    packet_min <= head_data[127:32];
    packet_step <= head_data[31:24];
    packet_vcount_m1 <= head_data[12:7];
    packet_tcount_m1 <= head_data[18:13];
    packet_slot <= head_data[6:3];
    packet_length_m1 <= head_data[23:19];
    header_cause <= header_check;
  end

  // Packet limits
  logic [5:0]  last_index;
  logic [5:0]  stream_beats;
  logic [12:0] stream_bits;

  assign last_index = 6'd17 + {1'b0, packet_length_m1};
  assign stream_beats = {1'b0, packet_length_m1} + 6'd1;
  assign stream_bits = {stream_beats, 7'd0};

  // Drain hits of the slot before the header takes effect
  logic drain_settled;
  logic slot_busy_selected;
  logic take_effect;

  assign slot_busy_selected = slot_busy[packet_slot];

  // Trust slot_busy from the second drain cycle only, because it lags accepted hits by a register
  assign take_effect = (state == PARSE_DRAIN) & drain_settled & ~slot_busy_selected;

  // Beat classes
  logic [5:0] beat_index;
  logic [3:0] beat_row;
  logic [4:0] stream_beat;
  logic       is_directory;
  logic       is_stream;
  logic       group_used;
  logic       group_last;
  logic       last_error;
  logic       packet_failed;
  logic       write_wanted;
  logic       pop_body;

  assign beat_row = 4'(beat_index - 6'd1);
  assign stream_beat = 5'(beat_index - 6'd17);
  assign is_directory = beat_index <= 6'd16;
  assign is_stream = ~is_directory & (beat_index <= last_index);
  assign group_used = (beat_index != 6'd0) & (beat_index <= 6'd8) & (beat_row[2:0] <= packet_vcount_m1[5:3]);
  assign group_last = beat_row[2:0] == packet_vcount_m1[5:3];
  assign last_error = head_last ? (beat_index < last_index) : (beat_index == last_index);

  // Request writes from the head entry
  assign write_wanted = (state == PARSE_BODY) & head_valid & ~packet_failed;
  assign dir_wr_req = write_wanted & is_directory;
  assign str_wr_req = write_wanted & is_stream;
  assign dir_wr_row = {packet_slot, beat_row};
  assign dir_wr_data = head_data;
  assign str_wr_row = {packet_slot, stream_beat[4:1]};
  assign str_wr_pair = stream_beat[0];
  assign str_wr_data = head_data;

  // Drop a beat at once when no write is wanted, else wait for the grant
  always_comb begin
    if (dir_wr_req) begin
      pop_body = dir_wr_grant;
    end else if (str_wr_req) begin
      pop_body = str_wr_grant;
    end else begin
      pop_body = (state == PARSE_BODY) & head_valid;
    end
  end

  assign pop = pop_body | take_effect;

  // Group check pipeline
  logic        check0_valid;
  logic        check0_group;
  logic        check0_first;
  logic        check0_last_error;
  logic [11:0] check0_offset;
  logic [4:0]  check0_width_x;
  logic [4:0]  check0_width_y;
  logic [4:0]  check0_width_z;
  logic [2:0]  check0_count_m1;
  logic        check1_valid;
  logic        check1_group;
  logic        check1_first;
  logic        check1_last_error;
  logic [11:0] check1_offset;
  logic        check1_width_ok;
  logic [6:0]  check1_size_step;
  logic [2:0]  check1_count_m1;
  logic        check2_valid;
  logic        check2_group;
  logic        check2_first;
  logic        check2_last_error;
  logic [11:0] check2_offset;
  logic        check2_width_ok;
  logic [9:0]  check2_product;
  logic        check3_valid;
  logic        check3_group;
  logic        check3_last_error;
  logic        check3_width_ok;
  logic        check3_offset_ok;
  logic [12:0] check3_end;
  logic [12:0] previous_end;
  logic [12:0] group_end;
  logic        width_x_ok;
  logic        width_y_ok;
  logic        width_z_ok;
  logic        fit_ok;
  logic [2:0]  check_cause;
  logic        check_fail;
  logic        checks_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      check0_valid <= 1'b0;
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
      check3_valid <= 1'b0;
    end else begin
      check0_valid <= pop_body;
      check1_valid <= check0_valid;
      check2_valid <= check1_valid;
      check3_valid <= check2_valid;
    end
  end

  // Stop the check stages' fields while no beat is held and no check runs, because a field is read only in
  // a cycle in which its stage is valid
  logic check_clk;

  cvd_clock_gate check_gate (
    .clk       (clk),
    .enable    (head_valid | check0_valid | check1_valid | check2_valid),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  // Take the group fields as the directory row leaves the buffer
  always_ff @(posedge check_clk) begin
    check0_group <= group_used;
    check0_first <= beat_index == 6'd1;
    check0_last_error <= last_error;
    check0_offset <= head_data[83:72];
    check0_width_x <= head_data[88:84];
    check0_width_y <= head_data[93:89];
    check0_width_z <= head_data[98:94];
    check0_count_m1 <= group_last ? packet_vcount_m1[2:0] : 3'd7;
  end

  // Check widths and add up the bits of one later vertex
  assign width_x_ok = (check0_width_x >= 5'd4) & (check0_width_x <= 5'd16);
  assign width_y_ok = (check0_width_y >= 5'd4) & (check0_width_y <= 5'd16);
  assign width_z_ok = (check0_width_z >= 5'd4) & (check0_width_z <= 5'd16);

  always_ff @(posedge check_clk) begin
    check1_group <= check0_group;
    check1_first <= check0_first;
    check1_last_error <= check0_last_error;
    check1_offset <= check0_offset;
    check1_width_ok <= width_x_ok & width_y_ok & width_z_ok;
    check1_size_step <= 7'd9 + {2'd0, check0_width_x} + {2'd0, check0_width_y} + {2'd0, check0_width_z};
    check1_count_m1 <= check0_count_m1;
  end

  // Multiply by the number of later vertices
  always_ff @(posedge check_clk) begin
    check2_group <= check1_group;
    check2_first <= check1_first;
    check2_last_error <= check1_last_error;
    check2_offset <= check1_offset;
    check2_width_ok <= check1_width_ok;
    check2_product <= {3'd0, check1_size_step} * {7'd0, check1_count_m1};
  end

  // Find the group end and compare the offset with the previous end
  assign group_end = {1'b0, check2_offset} + 13'd48 + {3'd0, check2_product};

  always_ff @(posedge check_clk) begin
    check3_group <= check2_group;
    check3_last_error <= check2_last_error;
    check3_width_ok <= check2_width_ok;
    check3_end <= group_end;
    if (check2_first) begin
      check3_offset_ok <= check2_offset == 12'd0;
    end else begin
      check3_offset_ok <= {1'b0, check2_offset} == previous_end;
    end
    if (check2_valid & check2_group) begin
      previous_end <= group_end;
    end
  end

  // Rank the causes of one beat
  assign fit_ok = check3_end <= stream_bits;

  always_comb begin
    if (check3_group & ~check3_width_ok) begin
      check_cause = CAUSE_WIDTH;
    end else if (check3_group & ~(check3_offset_ok & fit_ok)) begin
      check_cause = CAUSE_OFFSET;
    end else if (check3_last_error) begin
      check_cause = CAUSE_LAST;
    end else begin
      check_cause = CAUSE_NONE;
    end
  end

  assign check_fail = check3_valid & (check_cause != CAUSE_NONE);
  assign checks_empty = ~(check0_valid | check1_valid | check2_valid | check3_valid);

  // Parser state
  logic       error_flag;
  logic [2:0] error_cause;
  logic       close_now;

  assign close_now = (state == PARSE_CLOSE) & checks_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PARSE_IDLE;
      drain_settled <= 1'b0;
      beat_index <= 6'd0;
      packet_failed <= 1'b0;
      error_flag <= 1'b0;
      error_cause <= CAUSE_NONE;
    end else begin
      case (state)
        PARSE_IDLE: begin
          drain_settled <= 1'b0;
          if (head_valid) begin
            state <= PARSE_DRAIN;
          end
        end
        PARSE_DRAIN: begin
          drain_settled <= 1'b1;
          if (take_effect) begin
            state <= head_last ? PARSE_CLOSE : PARSE_BODY;
            beat_index <= 6'd1;
            packet_failed <= header_cause != CAUSE_NONE;
            error_flag <= header_cause != CAUSE_NONE;
            error_cause <= header_cause;
          end
        end
        PARSE_BODY: begin
          if (pop_body) begin
            beat_index <= (beat_index == 6'd63) ? beat_index : beat_index + 6'd1;
            if (last_error) begin
              packet_failed <= 1'b1;
            end
            if (head_last) begin
              state <= PARSE_CLOSE;
            end
          end
        end
        default: begin
          if (close_now) begin
            state <= PARSE_IDLE;
            beat_index <= 6'd0;
          end
        end
      endcase
      if (check_fail) begin
        packet_failed <= 1'b1;
      end
      if (check_fail & ~error_flag) begin
        error_flag <= 1'b1;
        error_cause <= check_cause;
      end
    end
  end

  // Slot registers
  for (genvar slot = 0; slot < 16; slot++) begin : slot_store
    logic        load_header;
    logic        load_result;
    logic        slot_clk;
    logic        valid;
    logic [3:0]  generation;
    logic [95:0] minimum;
    logic [7:0]  step;
    logic [5:0]  vertex_count_m1;
    logic [5:0]  triangle_count_m1;

    assign load_header = take_effect & (packet_slot == 4'(slot));
    assign load_result = close_now & (packet_slot == 4'(slot));

    cvd_clock_gate slot_gate (
      .clk       (clk),
      .enable    (load_header | load_result | rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        valid <= 1'b0;
        generation <= 4'd0;
      end else if (load_header) begin
        valid <= 1'b0;
        generation <= generation + 4'd1;
      end else if (load_result) begin
        valid <= ~error_flag;
      end
    end

    // Reload the fields on every gated edge, because the packet registers keep the header until the next one
    always_ff @(posedge slot_clk) begin
      minimum <= packet_min;
      step <= packet_step;
      vertex_count_m1 <= packet_vcount_m1;
      triangle_count_m1 <= packet_tcount_m1;
    end

    assign slot_valid[slot] = valid;
    assign slot_gen[slot] = generation;
    assign slot_min[slot] = minimum;
    assign slot_step[slot] = step;
    assign slot_vcount_m1[slot] = vertex_count_m1;
    assign slot_tcount_m1[slot] = triangle_count_m1;
  end

  // Events and memo clear
  always_ff @(posedge clk) begin
    if (rst) begin
      memo_clear <= 1'b0;
      ev_fill_done <= 1'b0;
      ev_fill_error <= 1'b0;
      fill_error_cause <= CAUSE_NONE;
    end else begin
      memo_clear <= take_effect;
      ev_fill_done <= close_now & ~error_flag;
      ev_fill_error <= close_now & error_flag;
      if (close_now & error_flag) begin
        fill_error_cause <= error_cause;
      end
    end
  end

  assign memo_clear_slot = packet_slot;
  assign fill_active = state != PARSE_IDLE;

  // Hold hits from a header or last beat at the port until its effect is visible
  logic hold_state;
  logic hold_port;

  assign hold_state = (head_valid & (head_header | head_last)) | (spare_valid & (spare_header | spare_last)) | (state == PARSE_DRAIN) | (state == PARSE_CLOSE);
  assign hold_port = push & (expect_header | fill_tlast);
  assign hit_hold = hold_state | hold_port;

  // Buffer and parser agree on packet boundaries
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(push & spare_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ((state == PARSE_IDLE) & head_valid) |-> head_header);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ((state == PARSE_BODY) & head_valid) |-> ~head_header);

endmodule
