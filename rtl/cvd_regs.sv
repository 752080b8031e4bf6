// Core register file

module cvd_regs #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req_level_async,
  input  logic        write_held,
  input  logic [7:0]  addr_held,
  input  logic [31:0] wdata_held,
  output logic        ack_level,
  output logic [31:0] rdata_held,
  input  logic        ev_hit,
  input  logic        ev_triangle,
  input  logic        ev_error_triangle,
  input  logic        ev_walk,
  input  logic        ev_fill_done,
  input  logic        ev_fill_error,
  input  logic [2:0]  fill_error_cause,
  input  logic [15:0] slot_valid,
  input  logic        fill_active
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_FILL_ERROR = 8'h08;
  localparam logic [7:0] ADDR_SCRATCH = 8'h0C;
  localparam logic [7:0] ADDR_HIT_COUNT = 8'h10;
  localparam logic [7:0] ADDR_TRIANGLE_COUNT = 8'h14;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h18;
  localparam logic [7:0] ADDR_WALK_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_FILL_COUNT = 8'h20;
  localparam logic [7:0] ADDR_FILL_ERROR_COUNT = 8'h24;
  localparam logic [7:0] ADDR_METAL_REV = 8'h28;

  localparam int COUNTERS = 6;

  // Request handshake
  logic request;
  logic carry;

  cvd_sync request_sync (
    .clk      (clk),
    .async_in (req_level_async),
    .sync_out (request)
  );

  assign carry = request & ~ack_level & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (carry) begin
      ack_level <= 1'b1;
    end else if (~request) begin
      ack_level <= 1'b0;
    end
  end

  // Register state
  logic [31:0]               scratch;
  logic                      fill_error_flag;
  logic [2:0]                fill_error_first;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]       event_pulse;
  logic [2:0]                event_cause;
  logic                      write_scratch;
  logic                      clear_fill_error;
  logic [COUNTERS-1:0]       clear_count;
  logic [COUNTERS-1:0]       clear_decode;

  // Decode a write into strobes, applied in the next cycle while the held fields stay put
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      clear_decode[index] = addr_held == ADDR_HIT_COUNT + 8'(4 * index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_scratch <= 1'b0;
      clear_fill_error <= 1'b0;
      clear_count <= '0;
    end else begin
      write_scratch <= carry & write_held & (addr_held == ADDR_SCRATCH);
      clear_fill_error <= carry & write_held & (addr_held == ADDR_FILL_ERROR);
      clear_count <= {COUNTERS{carry & write_held}} & clear_decode;
    end
  end

  // Register the events next to the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {ev_fill_error, ev_fill_done, ev_walk, ev_error_triangle, ev_triangle, ev_hit};
    end
  end

  always_ff @(posedge clk) begin
    event_cause <= fill_error_cause;
  end

  // Scratch
  logic scratch_clk;

  cvd_clock_gate scratch_gate (
    .clk       (clk),
    .enable    (write_scratch | rst),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= wdata_held;
    end
  end

  // Apply a clear before an error of the same cycle, so that the error is kept
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_error_flag <= 1'b0;
      fill_error_first <= 3'd0;
    end else if (clear_fill_error | (event_pulse[5] & ~fill_error_flag)) begin
      fill_error_flag <= event_pulse[5];
      fill_error_first <= event_pulse[5] ? event_cause : 3'd0;
    end
  end

  // Counters, gated one by one. Clear before counting, so that an event in the cycle of a clear is counted.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;

    cvd_clock_gate counter_gate (
      .clk       (clk),
      .enable    (event_pulse[index] | clear_count[index] | rst),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        value <= 32'd0;
      end else begin
        value <= (clear_count[index] ? 32'd0 : value) + {31'd0, event_pulse[index]};
      end
    end

    assign count[index] = value;
  end

  // Metal revision
  logic [7:0] metal_rev;

  cvd_metal_rev u_metal_rev (
    .value (metal_rev)
  );

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (addr_held)
      ADDR_ID: read_value = {16'h4356, 8'h01, 8'(LANES)};
      ADDR_STATUS: read_value = {14'd0, fill_active, fill_error_flag, slot_valid};
      ADDR_FILL_ERROR: read_value = {23'd0, fill_error_flag, 5'd0, fill_error_first};
      ADDR_SCRATCH: read_value = scratch;
      ADDR_HIT_COUNT: read_value = count[0];
      ADDR_TRIANGLE_COUNT: read_value = count[1];
      ADDR_ERROR_COUNT: read_value = count[2];
      ADDR_WALK_COUNT: read_value = count[3];
      ADDR_FILL_COUNT: read_value = count[4];
      ADDR_FILL_ERROR_COUNT: read_value = count[5];
      ADDR_METAL_REV: read_value = {24'd0, metal_rev};
      default: read_value = 32'd0;
    endcase
  end

  // Hold the read result from the acknowledge until the next read. It stays off any clock gate, because a
  // gate opened by the reset would reload it during a core reset, and a read acknowledged just before the
  // reset would then return the value after it.
  always_ff @(posedge clk) begin
    if (carry & ~write_held) begin
      rdata_held <= read_value;
    end
  end

endmodule
