// Hit intake and vertex requests

module cvd_intake #(
  parameter int LANES = 3,
  parameter int BUFFER_DEPTH = 16,
  parameter int MISS_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  port_rst,
  input  logic                  rst,
  input  logic                  scan_en,

  // Hit port
  input  logic                  hit_valid,
  output logic                  hit_ready,
  input  logic [3:0]            hit_slot,
  input  logic [5:0]            hit_triangle,
  input  logic [15:0]           hit_tag,
  input  logic                  hit_hold,
  input  logic                  aged_waiting,
  input  logic                  queue_crowded,

  // Slot state
  input  logic [15:0]           slot_valid,
  input  logic [15:0][5:0]      slot_vcount_m1,
  input  logic [15:0][5:0]      slot_tcount_m1,
  input  logic [15:0][3:0]      slot_gen,
  input  logic [15:0][63:0]     memo_valid,

  // Directory port
  output logic                  dir_read,
  output logic [7:0]            dir_row,
  input  logic [127:0]          dir_rdata,
  input  logic                  dir_wanted,

  // Assembly buffer entry for each hit
  output logic                  alloc_valid,
  output logic [3:0]            alloc_slot,
  output logic [5:0]            alloc_triangle,
  output logic [15:0]           alloc_tag,
  output logic                  alloc_error,
  input  logic [3:0]            alloc_entry,
  input  logic [4:0]            free_entries,

  // Lane requests in order
  output logic [LANES-1:0]      request_valid,
  output logic [LANES-1:0][5:0] request_tag,
  output logic [LANES-1:0][3:0] request_slot,
  output logic [LANES-1:0][5:0] request_vertex,
  output logic [LANES-1:0]      request_error,
  output logic [LANES-1:0]      request_memo_hit,
  input  logic [LANES-1:0]      miss_push,

  // Walk assignment
  input  logic [LANES-1:0]      walk_active,
  input  logic [LANES-1:0][3:0] walk_slot,
  input  logic [LANES-1:0][2:0] walk_group,
  input  logic [LANES-1:0]      walk_space,
  output logic [LANES-1:0]      assign_valid,
  output logic                  assign_start,
  output logic [3:0]            assign_slot,
  output logic [2:0]            assign_group,
  output logic [3:0]            assign_gen,
  output logic [5:0]            assign_tag,
  output logic [2:0]            assign_index,
  output logic [7:0]            assign_group_valid,

  // Slots in use for the fill unit
  input  logic [15:0]           entry_slots,
  input  logic [15:0]           write_busy,
  output logic [15:0]           slot_busy,

  output logic                  ev_hit,
  output logic                  ev_walk
);

  localparam int BUFFER_POINTER = $clog2(BUFFER_DEPTH);
  localparam int MISS_POINTER = $clog2(MISS_DEPTH);

  // Hit register, loaded whenever the port is ready
  logic        first_valid;
  logic [3:0]  first_slot;
  logic [5:0]  first_triangle;
  logic [15:0] first_tag;

  logic first_clk;

  cvd_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (hit_ready),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_slot <= hit_slot;
    first_triangle <= hit_triangle;
    first_tag <= hit_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
    end
    else begin
      first_valid <= hit_valid & hit_ready;
    end
  end

  // Read the triangle's directory row and check the slot
  logic first_error;

  assign dir_read = first_valid;
  assign dir_row = {first_slot, first_triangle[5:2]};
  assign first_error = ~slot_valid[first_slot] | (first_triangle > slot_tcount_m1[first_slot]);

  assign alloc_valid = first_valid;
  assign alloc_slot = first_slot;
  assign alloc_triangle = first_triangle;
  assign alloc_tag = first_tag;
  assign alloc_error = first_error;

  // Stop the stages, the request buffer's control and the miss queue's control while no hit is in them.
  // Each keeps its value then, so hit_ready and the lanes see the same state as on a free clock.
  logic                  idle_clk;
  logic                  intake_work;
  logic                  second_valid;
  logic [BUFFER_POINTER:0] buffer_count;
  logic [MISS_POINTER:0]   miss_count;

  assign intake_work = first_valid | second_valid | (buffer_count != '0) | (|stage_valid) | (miss_count != '0);

  cvd_clock_gate u_gate_idle (
    .clk       (clk),
    .enable    (intake_work | rst),
    .scan_en   (scan_en),
    .gated_clk (idle_clk)
  );

  // Second stage: slot's valid bits, counts and entry
  logic [3:0]  second_entry;
  logic [3:0]  second_slot;
  logic [1:0]  second_column;
  logic        second_error;
  logic [63:0] second_memo_valid;
  logic [5:0]  second_vcount_m1;

  always_ff @(posedge idle_clk) begin
    second_entry <= alloc_entry;
    second_slot <= first_slot;
    second_column <= first_triangle[1:0];
    second_error <= first_error;
    second_memo_valid <= memo_valid[first_slot];
    second_vcount_m1 <= slot_vcount_m1[first_slot];
  end

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end
    else begin
      second_valid <= first_valid;
    end
  end

  // Split the directory row into three vertex requests
  logic [17:0]     triangle_vertices;
  logic [2:0][5:0] new_vertex;
  logic [2:0]      new_error;
  logic [2:0]      new_memo_hit;
  logic [2:0][7:0] new_group_valid;

  assign triangle_vertices = dir_rdata[18 * second_column +: 18];

  always_comb begin
    for (int corner = 0; corner < 3; corner++) begin
      new_vertex[corner] = triangle_vertices[6 * corner +: 6];
      new_error[corner] = second_error | (new_vertex[corner] > second_vcount_m1);
      new_memo_hit[corner] = second_memo_valid[new_vertex[corner]];
      new_group_valid[corner] = second_memo_valid[8 * new_vertex[corner][5:3] +: 8];
    end
  end

  // Request buffer in front of the lanes
  logic [LANES-1:0][7:0]        request_group_valid;
  logic [BUFFER_DEPTH-1:0][5:0] buffer_tag;
  logic [BUFFER_DEPTH-1:0][3:0] buffer_slot;
  logic [BUFFER_DEPTH-1:0][5:0] buffer_vertex;
  logic [BUFFER_DEPTH-1:0]      buffer_error;
  logic [BUFFER_DEPTH-1:0]      buffer_memo_hit;
  logic [BUFFER_DEPTH-1:0][7:0] buffer_group_valid;
  logic [BUFFER_POINTER-1:0]    buffer_head;
  logic [BUFFER_POINTER:0]      buffer_count_next;
  logic [BUFFER_POINTER:0]      buffer_total;
  logic [BUFFER_POINTER:0]      buffer_take;

  assign buffer_total = buffer_count + (second_valid ? (BUFFER_POINTER + 1)'(3) : '0);

  always_comb begin
    if (buffer_total > (BUFFER_POINTER + 1)'(LANES)) begin
      buffer_take = (BUFFER_POINTER + 1)'(LANES);
    end
    else begin
      buffer_take = buffer_total;
    end
  end

  assign buffer_count_next = buffer_total - buffer_take;

  // Append this cycle's three requests behind the buffered ones, each entry behind its own gate
  logic [BUFFER_POINTER-1:0] buffer_append;

  assign buffer_append = BUFFER_POINTER'(buffer_head + BUFFER_POINTER'(buffer_count));

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer_entry
    logic [BUFFER_POINTER-1:0] offset;
    logic [1:0]                corner;
    logic                      entry_clk;

    assign offset = BUFFER_POINTER'(BUFFER_POINTER'(entry) - buffer_append);
    assign corner = offset[1:0];

    cvd_clock_gate u_gate (
      .clk       (clk),
      .enable    (second_valid & (offset < BUFFER_POINTER'(3))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [5:0] tag_value;
    logic [3:0] slot_value;
    logic [5:0] vertex_value;
    logic       error_value;
    logic       memo_hit_value;
    logic [7:0] group_valid_value;

    always_ff @(posedge entry_clk) begin
      tag_value <= {second_entry, corner};
      slot_value <= second_slot;
      vertex_value <= new_vertex[corner];
      error_value <= new_error[corner];
      memo_hit_value <= new_memo_hit[corner];
      group_valid_value <= new_group_valid[corner];
    end

    assign buffer_tag[entry] = tag_value;
    assign buffer_slot[entry] = slot_value;
    assign buffer_vertex[entry] = vertex_value;
    assign buffer_error[entry] = error_value;
    assign buffer_memo_hit[entry] = memo_hit_value;
    assign buffer_group_valid[entry] = group_valid_value;
  end

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_count <= '0;
    end
    else begin
      buffer_head <= buffer_head + BUFFER_POINTER'(buffer_take);
      buffer_count <= buffer_count_next;
    end
  end

  // Give lane j the j-th oldest request, buffered ones first
  logic [LANES-1:0][1:0] fresh;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fresh[lane] = 2'(lane - int'(buffer_count));
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_valid[lane] = ((BUFFER_POINTER + 1)'(lane) < buffer_total);
      if ((BUFFER_POINTER + 1)'(lane) < buffer_count) begin
        request_tag[lane] = buffer_tag[BUFFER_POINTER'(buffer_head + lane)];
        request_slot[lane] = buffer_slot[BUFFER_POINTER'(buffer_head + lane)];
        request_vertex[lane] = buffer_vertex[BUFFER_POINTER'(buffer_head + lane)];
        request_error[lane] = buffer_error[BUFFER_POINTER'(buffer_head + lane)];
        request_memo_hit[lane] = buffer_memo_hit[BUFFER_POINTER'(buffer_head + lane)];
        request_group_valid[lane] = buffer_group_valid[BUFFER_POINTER'(buffer_head + lane)];
      end
      else begin
        request_tag[lane] = {second_entry, fresh[lane]};
        request_slot[lane] = second_slot;
        request_vertex[lane] = new_vertex[fresh[lane]];
        request_error[lane] = new_error[fresh[lane]];
        request_memo_hit[lane] = new_memo_hit[fresh[lane]];
        request_group_valid[lane] = new_group_valid[fresh[lane]];
      end
    end
  end

  // Miss queue, one walk assignment a cycle
  logic [MISS_DEPTH-1:0][5:0] miss_tag;
  logic [MISS_DEPTH-1:0][3:0] miss_slot;
  logic [MISS_DEPTH-1:0][5:0] miss_vertex;
  logic [MISS_DEPTH-1:0][1:0] miss_lane;
  logic [MISS_DEPTH-1:0][7:0] miss_group_valid;
  logic [MISS_POINTER-1:0]    miss_head;
  logic [MISS_POINTER-1:0]    miss_tail;
  logic [MISS_POINTER:0]      miss_count_next;
  logic [MISS_POINTER:0]      miss_pushes;
  logic                       miss_pop;

  // Register the lanes' misses first, which keeps the queue's write positions off the directory path
  logic [LANES-1:0]      stage_valid;
  logic [LANES-1:0][5:0] stage_tag;
  logic [LANES-1:0][3:0] stage_slot;
  logic [LANES-1:0][5:0] stage_vertex;
  logic [LANES-1:0][7:0] stage_group_valid;

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= miss_push;
    end
  end

  always_ff @(posedge idle_clk) begin
    stage_tag <= request_tag;
    stage_slot <= request_slot;
    stage_vertex <= request_vertex;
    stage_group_valid <= request_group_valid;
  end

  logic [LANES-1:0][MISS_POINTER-1:0] miss_position;

  always_comb begin
    miss_pushes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      miss_position[lane] = MISS_POINTER'(miss_tail + miss_pushes);
      miss_pushes = miss_pushes + (MISS_POINTER + 1)'(stage_valid[lane]);
    end
  end

  // Write each staged miss at its position, each entry behind its own gate
  for (genvar entry = 0; entry < MISS_DEPTH; entry++) begin : g_miss_entry
    logic [LANES-1:0] entry_write;
    logic             entry_clk;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        entry_write[lane] = stage_valid[lane] & (miss_position[lane] == MISS_POINTER'(entry));
      end
    end

    cvd_clock_gate u_gate (
      .clk       (clk),
      .enable    (|entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [5:0] tag_value;
    logic [3:0] slot_value;
    logic [5:0] vertex_value;
    logic [1:0] lane_value;
    logic [7:0] group_valid_value;

    always_ff @(posedge entry_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_write[lane]) begin
          tag_value <= stage_tag[lane];
          slot_value <= stage_slot[lane];
          vertex_value <= stage_vertex[lane];
          lane_value <= 2'(lane);
          group_valid_value <= stage_group_valid[lane];
        end
      end
    end

    assign miss_tag[entry] = tag_value;
    assign miss_slot[entry] = slot_value;
    assign miss_vertex[entry] = vertex_value;
    assign miss_lane[entry] = lane_value;
    assign miss_group_valid[entry] = group_valid_value;
  end

  assign miss_count_next = miss_count + miss_pushes - (MISS_POINTER + 1)'(miss_pop);

`ifndef SYNTHESIS
  // Check that the miss queue never overflows, which the hit credit below rules out
  assert property (@(posedge clk) disable iff (rst !== 1'b0) miss_count_next <= (MISS_POINTER + 1)'(MISS_DEPTH))
    else $error("miss queue overflow, %0d requests", miss_count_next);
`endif

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      miss_head <= '0;
      miss_tail <= '0;
      miss_count <= '0;
    end
    else begin
      miss_count <= miss_count_next;
      miss_tail <= MISS_POINTER'(miss_tail + miss_pushes);
      if (miss_pop) begin
        miss_head <= miss_head + 1'b1;
      end
    end
  end

  // Join a running walk of the same slot and group, or start an idle engine
  logic [3:0] head_slot;
  logic [2:0] head_group;
  logic [1:0] head_lane;
  logic       head_valid;

  assign head_valid = (miss_count != '0);
  assign head_slot = miss_slot[miss_head];
  assign head_group = miss_vertex[miss_head][5:3];
  assign head_lane = miss_lane[miss_head];

  logic                     join_found;
  logic [$clog2(LANES)-1:0] join_lane;
  logic                     idle_found;
  logic [$clog2(LANES)-1:0] idle_lane;

  always_comb begin
    join_found = 1'b0;
    join_lane = '0;
    idle_found = 1'b0;
    idle_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (walk_active[lane] && walk_space[lane] && (walk_slot[lane] == head_slot) && (walk_group[lane] == head_group)) begin
        join_found = 1'b1;
        join_lane = $clog2(LANES)'(lane);
      end
      if (!walk_active[lane]) begin
        idle_found = 1'b1;
        idle_lane = $clog2(LANES)'(lane);
      end
    end
    if ((int'(head_lane) < LANES) && !walk_active[$clog2(LANES)'(head_lane)]) begin
      idle_lane = $clog2(LANES)'(head_lane);
    end
  end

  assign miss_pop = head_valid & (join_found | idle_found);
  assign assign_start = ~join_found;
  assign assign_slot = head_slot;
  assign assign_group = head_group;
  assign assign_gen = slot_gen[head_slot];
  assign assign_tag = miss_tag[miss_head];
  assign assign_index = miss_vertex[miss_head][2:0];
  assign assign_group_valid = miss_group_valid[miss_head];

  always_comb begin
    assign_valid = '0;
    if (head_valid && join_found) begin
      assign_valid[join_lane] = 1'b1;
    end
    else if (head_valid && idle_found) begin
      assign_valid[idle_lane] = 1'b1;
    end
  end

  // Credits: an entry and buffer room for every hit that can still arrive
  logic [4:0]              pending_hits;
  logic                    entry_credit;
  logic                    buffer_credit;
  logic [BUFFER_POINTER+2:0] buffer_need;

  assign pending_hits = 5'(first_valid) + 5'(hit_ready);
  assign entry_credit = (free_entries > pending_hits);
  assign buffer_need = (BUFFER_POINTER + 3)'(buffer_count_next) + (BUFFER_POINTER + 3)'(3 * (int'(first_valid) + int'(hit_ready) + 1));
  assign buffer_credit = (buffer_need <= (BUFFER_POINTER + 3)'(BUFFER_DEPTH));

  // Pace hits to the lanes: take a hit only if its requests will be taken as soon as on an empty buffer. The
  // bounds are the buffer's leftover in each of the next three cycles, solved into sums of registers to keep
  // the decision shallow.
  localparam int TAKE_LIMIT = LANES * ((3 + LANES - 1) / LANES);
  localparam int PACE_SLACK = TAKE_LIMIT - 3;

  logic [1:0] pace_recent;
  logic [1:0] pace_hits;
  logic       pace_credit;

  assign pace_recent = 2'(first_valid) + 2'(hit_ready);
  assign pace_hits = pace_recent + 2'(second_valid);
  assign pace_credit = (3 * int'(hit_ready) <= PACE_SLACK + LANES) & (3 * int'(pace_recent) <= PACE_SLACK + 2 * LANES) & (int'(buffer_count) + 3 * int'(pace_hits) <= PACE_SLACK + 3 * LANES);

  // Take a hit only if the miss queue has room for every request that may be taken up to the hit's last one,
  // all of them counted as misses, so the lanes never wait for the miss queue. At two lanes the hit's own
  // first two requests may be taken a cycle before its last.
  localparam int EARLY_REQUESTS = (LANES < 3) ? 2 : 0;

  logic [MISS_POINTER+2:0] miss_need;
  logic                    miss_credit;

  assign miss_need = (MISS_POINTER + 3)'(miss_count) + (MISS_POINTER + 3)'(miss_pushes) + (MISS_POINTER + 3)'(buffer_count) + (MISS_POINTER + 3)'(3 * (int'(second_valid) + int'(first_valid) + int'(hit_ready)) + EARLY_REQUESTS + LANES);
  assign miss_credit = (miss_need <= (MISS_POINTER + 3)'(MISS_DEPTH));

  // Keep hit_ready low while the port flip-flops' reset or the logic's reset is applied
  logic ready_rst;

  assign ready_rst = port_rst | rst;

  // Leave every other cycle free while a lane or the fill unit waits for the directory. Take no hit while an
  // aged triangle waits, so that the on-time triangles run out and it is picked, or while a memo queue is
  // crowded.
  always_ff @(posedge clk) begin
    if (ready_rst) begin
      hit_ready <= 1'b0;
    end
    else begin
      hit_ready <= ~hit_hold & ~aged_waiting & ~queue_crowded & entry_credit & buffer_credit & pace_credit & miss_credit & ~(dir_wanted & hit_ready);
    end
  end

  // Slots with hits or walk writes in flight
  logic [15:0] busy_next;

  always_comb begin
    busy_next = entry_slots | write_busy;
    if (first_valid) begin
      busy_next[first_slot] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (walk_active[lane]) begin
        busy_next[walk_slot[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= 16'd0;
      ev_hit <= 1'b0;
      ev_walk <= 1'b0;
    end
    else begin
      slot_busy <= busy_next;
      ev_hit <= first_valid;
      ev_walk <= miss_pop & ~join_found;
    end
  end

endmodule
