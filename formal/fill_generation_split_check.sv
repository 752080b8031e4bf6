// Fill generation proof harness

(* blackbox *)
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule

module fill_generation_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         hit_valid,
  input  logic [3:0]   hit_slot,
  input  logic [5:0]   hit_triangle,
  input  logic [15:0]  hit_tag,
  input  logic         fill_tvalid,
  input  logic [127:0] fill_tdata,
  input  logic         fill_tlast,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         tri_ready,
  input  logic [257:0] ray_state_in,
  input  logic [8:0]   scan_in
);

  // Hold scan off and run both clocks from the one formal clock
  mattock_cvd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (clk),
    .cfg_rst_n     (cfg_rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (),
    .hit_slot      (hit_slot),
    .hit_triangle  (hit_triangle),
    .hit_tag       (hit_tag),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (),
    .fill_tdata    (fill_tdata),
    .fill_tlast    (fill_tlast),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_rdata     (),
    .tri_valid     (),
    .tri_ready     (tri_ready),
    .tri_data      (),
    .tri_tag       (),
    .tri_slot      (),
    .tri_triangle  (),
    .tri_error     (),
    .ray_state_in  (ray_state_in),
    .ray_state_out (),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // Count the first cycles, in which both resets are held
  logic [2:0] start_count = 3'd0;

  always_ff @(posedge clk) begin
    if (start_count != 3'd7) begin
      start_count <= start_count + 3'd1;
    end
  end

  (* keep *) logic start_ok;

  assign start_ok = (start_count > 3'd3) | (~rst_n & ~cfg_rst_n);

  // Check only after the core logic has seen its reset
  logic primed = 1'b0;

  always_ff @(posedge clk) begin
    if (dut.rst) begin
      primed <= 1'b1;
    end
  end

  // Waiting walk writes carry the generation of a valid slot
  logic [3:0]       pending_valid;
  logic [3:0][7:0]  pending_row;
  logic [3:0][3:0]  pending_gen;
  logic [15:0]      slot_valid;
  logic [15:0][3:0] slot_gen;
  logic [15:0]      slot_busy;

  assign pending_valid = dut.u_memo.pending_valid;
  assign pending_row = dut.u_memo.pending_row;
  assign pending_gen = dut.u_memo.pending_gen;
  assign slot_valid = dut.u_fill.slot_valid;
  assign slot_gen = dut.u_fill.slot_gen;
  assign slot_busy = dut.u_intake.slot_busy;

  (* keep *) logic generation_ok;

  always_comb begin
    generation_ok = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      if (pending_valid[bank] && slot_valid[pending_row[bank][7:4]] && (slot_gen[pending_row[bank][7:4]] != pending_gen[bank])) begin
        generation_ok = ~primed;
      end
    end
  end

  // Collect the walk state of both lanes
  logic [1:0]      walk_active;
  logic [1:0][3:0] walk_slot;
  logic [1:0][3:0] walk_gen;
  logic [1:0]      walk_pipe;
  logic [1:0]      write_valid;
  logic [1:0][7:0] write_row;
  logic [1:0][3:0] write_gen;

  assign walk_active[0] = dut.g_lane[0].u_lane.walk_active;
  assign walk_slot[0] = dut.g_lane[0].u_lane.walk_slot;
  assign walk_gen[0] = dut.g_lane[0].u_lane.walk_gen;
  assign walk_pipe[0] = dut.g_lane[0].u_lane.read_valid | dut.g_lane[0].u_lane.raw_valid | dut.g_lane[0].u_lane.field_valid;
  assign write_valid[0] = dut.g_lane[0].u_lane.memo_write_valid;
  assign write_row[0] = dut.g_lane[0].u_lane.memo_write_row;
  assign write_gen[0] = dut.g_lane[0].u_lane.memo_write_gen;
  assign walk_active[1] = dut.g_lane[1].u_lane.walk_active;
  assign walk_slot[1] = dut.g_lane[1].u_lane.walk_slot;
  assign walk_gen[1] = dut.g_lane[1].u_lane.walk_gen;
  assign walk_pipe[1] = dut.g_lane[1].u_lane.read_valid | dut.g_lane[1].u_lane.raw_valid | dut.g_lane[1].u_lane.field_valid;
  assign write_valid[1] = dut.g_lane[1].u_lane.memo_write_valid;
  assign write_row[1] = dut.g_lane[1].u_lane.memo_write_row;
  assign write_gen[1] = dut.g_lane[1].u_lane.memo_write_gen;

  // Walks, their writes and waiting writes hold the current generation of a busy slot
  (* keep *) logic walk_ok;

  always_comb begin
    walk_ok = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      if (!walk_active[lane] && walk_pipe[lane]) begin
        walk_ok = ~primed;
      end
      if (walk_active[lane] && !(slot_busy[walk_slot[lane]] && (walk_gen[lane] == slot_gen[walk_slot[lane]]))) begin
        walk_ok = ~primed;
      end
      if (write_valid[lane] && !(walk_active[lane] && (write_row[lane][7:4] == walk_slot[lane]) && (write_gen[lane] == walk_gen[lane]))) begin
        walk_ok = ~primed;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (pending_valid[bank] && !(slot_busy[pending_row[bank][7:4]] && (pending_gen[bank] == slot_gen[pending_row[bank][7:4]]))) begin
        walk_ok = ~primed;
      end
    end
  end

  // A miss at the head of the queue belongs to a slot with a live entry, marked busy since the last cycle
  logic       head_valid;
  logic [3:0] head_slot;
  logic [15:0] entry_slots;

  assign head_valid = dut.u_intake.head_valid;
  assign head_slot = dut.u_intake.head_slot;
  assign entry_slots = dut.entry_slots;

  (* keep *) logic head_ok;

  assign head_ok = ~primed | ~head_valid | (slot_busy[head_slot] & entry_slots[head_slot]);

  // Intake, assembly buffer, lane and memo state for the request tokens
  localparam int ENTRIES = 12;

  logic                  hit_ready;
  logic                  first_valid;
  logic                  second_valid;
  logic [3:0]            second_entry;
  logic [3:0]            second_slot;
  logic [3:0]            buffer_head;
  logic [4:0]            buffer_count;
  logic [15:0][5:0]      buffer_tag;
  logic [15:0][3:0]      buffer_slot;
  logic [1:0]            stage_valid;
  logic [1:0][5:0]       stage_tag;
  logic [1:0][3:0]       stage_slot;
  logic [3:0]            miss_head;
  logic [3:0]            miss_tail;
  logic [4:0]            miss_count;
  logic [15:0][5:0]      miss_tag;
  logic [15:0][3:0]      miss_slot;
  logic [1:0][7:0]       waiter_valid;
  logic [1:0][7:0][5:0]  waiter_tag;
  logic [1:0]            walk_space;
  logic [1:0]            deliver_valid;
  logic [1:0][5:0]       deliver_tag;
  logic [ENTRIES-1:0]    busy;
  logic [ENTRIES-1:0][2:0] done;
  logic [ENTRIES-1:0]    complete;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][3:0] entry_slot;
  logic [4:0]            free_entries;
  logic [1:0]            mark_valid;
  logic [1:0][5:0]       mark_tag;
  logic [ENTRIES-1:0][2:0] mark_vector;
  logic [3:0][1:0][7:0][5:0] queue_tag;
  logic [3:0][1:0][2:0]  queue_head;
  logic [3:0][1:0][2:0]  queue_tail;
  logic [3:0][1:0][3:0]  queue_count;
  logic [1:0][3:0]       queue_full;
  logic [3:0][15:0][1:0] order_mask;
  logic [3:0][3:0]       order_head;
  logic [3:0][3:0]       order_tail;
  logic [3:0][4:0]       order_count;
  logic [3:0][15:0]      read_entry;
  logic [3:0][2:0]       read_corner;
  logic                  queue_crowded;

  assign hit_ready = dut.u_intake.hit_ready;
  assign first_valid = dut.u_intake.first_valid;
  assign second_valid = dut.u_intake.second_valid;
  assign second_entry = dut.u_intake.second_entry;
  assign second_slot = dut.u_intake.second_slot;
  assign buffer_head = dut.u_intake.buffer_head;
  assign buffer_count = dut.u_intake.buffer_count;
  assign buffer_tag = dut.u_intake.buffer_tag;
  assign buffer_slot = dut.u_intake.buffer_slot;
  assign stage_valid = dut.u_intake.stage_valid;
  assign stage_tag = dut.u_intake.stage_tag;
  assign stage_slot = dut.u_intake.stage_slot;
  assign miss_head = dut.u_intake.miss_head;
  assign miss_tail = dut.u_intake.miss_tail;
  assign miss_count = dut.u_intake.miss_count;
  assign miss_tag = dut.u_intake.miss_tag;
  assign miss_slot = dut.u_intake.miss_slot;
  assign waiter_valid[0] = dut.g_lane[0].u_lane.waiter_valid;
  assign waiter_valid[1] = dut.g_lane[1].u_lane.waiter_valid;
  assign waiter_tag[0] = dut.g_lane[0].u_lane.waiter_tag;
  assign waiter_tag[1] = dut.g_lane[1].u_lane.waiter_tag;
  assign walk_space[0] = dut.g_lane[0].u_lane.walk_space;
  assign walk_space[1] = dut.g_lane[1].u_lane.walk_space;
  assign deliver_valid[0] = dut.g_lane[0].u_lane.deliver_valid;
  assign deliver_valid[1] = dut.g_lane[1].u_lane.deliver_valid;
  assign deliver_tag[0] = dut.g_lane[0].u_lane.deliver_tag;
  assign deliver_tag[1] = dut.g_lane[1].u_lane.deliver_tag;
  assign busy = dut.u_assemble.busy;
  assign done = dut.u_assemble.done;
  assign complete = dut.u_assemble.complete;
  assign older = dut.u_assemble.older;
  assign entry_slot = dut.u_assemble.entry_slot;
  assign free_entries = dut.u_assemble.free_entries;
  assign mark_valid = dut.u_assemble.mark_valid;
  assign mark_tag = dut.u_assemble.mark_tag;
  assign mark_vector = dut.u_assemble.mark_vector;
  assign queue_tag = dut.u_memo.queue_tag;
  assign queue_head = dut.u_memo.queue_head;
  assign queue_tail = dut.u_memo.queue_tail;
  assign queue_count = dut.u_memo.queue_count;
  assign queue_full = dut.u_memo.queue_full;
  assign order_mask = dut.u_memo.order_mask;
  assign order_head = dut.u_memo.order_head;
  assign order_tail = dut.u_memo.order_tail;
  assign order_count = dut.u_memo.order_count;
  assign read_entry = dut.u_memo.read_entry;
  assign read_corner = dut.u_memo.read_corner;
  assign queue_crowded = dut.u_memo.queue_crowded;

  // Entries and credits: the intake never allocates a busy entry, and a busy entry keeps its slot busy
  (* keep *) logic entry_ok;
  (* keep *) logic order_ok;
  (* keep *) logic [7:0] entry_fail;

  always_comb begin
    logic [4:0] used;
    used = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      used = used + 5'(busy[entry]);
    end
    entry_fail = '0;
    if (6'(free_entries) + 6'(used) > 6'(ENTRIES)) begin
      entry_fail[0] = 1'b1;
    end
    if (free_entries < 5'(first_valid) + 5'(hit_ready)) begin
      entry_fail[1] = 1'b1;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (complete[entry] && !busy[entry]) begin
        entry_fail[2] = 1'b1;
      end
      if (busy[entry] && !slot_busy[entry_slot[entry]]) begin
        entry_fail[3] = 1'b1;
      end
      for (int other = 0; other < ENTRIES; other++) begin
        if ((other != entry) && busy[entry] && busy[other] && (older[entry][other] == older[other][entry])) begin
          entry_fail[4] = 1'b1;
        end
        for (int third = 0; third < ENTRIES; third++) begin
          if (busy[entry] && busy[other] && busy[third] && older[entry][other] && older[other][third] && !older[entry][third]) begin
            entry_fail[5] = 1'b1;
          end
        end
      end
    end
    entry_ok = ~primed | ~|entry_fail;
    order_ok = ~primed | ~|{entry_fail[5:4], entry_fail[2]};
  end

  // Live positions of the request buffer, the miss queue and the memo queues
  logic [15:0]          buffer_live;
  logic [15:0]          miss_live;
  logic [3:0][1:0][7:0] queue_live;

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      buffer_live[position] = {1'b0, 4'(position - int'(buffer_head))} < buffer_count;
      miss_live[position] = {1'b0, 4'(position - int'(miss_head))} < miss_count;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int position = 0; position < 8; position++) begin
          queue_live[bank][lane][position] = {1'b0, 3'(position - int'(queue_head[bank][lane]))} < queue_count[bank][lane];
        end
      end
    end
  end

  // Queue shapes: pointers, counts and the memo read order
  (* keep *) logic intake_ok;
  (* keep *) logic memo_ok;
  (* keep *) logic lane_ok;
  (* keep *) logic [15:0] shape_fail;

  always_comb begin
    logic [4:0] waiting;
    logic [4:0] takes [2];
    logic [5:0] miss_total;
    shape_fail = '0;

    // Bound the requests that the credits let in
    waiting = buffer_count + 5'd3 * (5'(second_valid) + 5'(first_valid) + 5'(hit_ready));
    miss_total = 6'(miss_count) + 6'(stage_valid[0]) + 6'(stage_valid[1]) + 6'(waiting);
    if ((waiting > 5'd8) || (miss_total > 6'd15)) begin
      shape_fail[12] = 1'b1;
    end

    // Count the cycles in which each lane can still take a waiting request
    takes[0] = 5'd0;
    takes[1] = 5'd0;
    waiting = buffer_count + 5'd3 * 5'(second_valid);
    for (int cycle = 0; cycle < 12; cycle++) begin
      if (cycle == 1) begin
        waiting = waiting + 5'd3 * 5'(first_valid);
      end
      if (cycle == 2) begin
        waiting = waiting + 5'd3 * 5'(hit_ready);
      end
      if (waiting >= 5'd1) begin
        takes[0] = takes[0] + 5'd1;
      end
      if (waiting >= 5'd2) begin
        takes[1] = takes[1] + 5'd1;
      end
      waiting = (waiting >= 5'd2) ? waiting - 5'd2 : 5'd0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (5'(queue_count[bank][lane]) + takes[lane] > 5'd8) begin
          shape_fail[13] = 1'b1;
        end
      end
    end
    if ((buffer_count > 5'd16) || (miss_count > 5'd16) || (miss_tail != 4'(miss_head + miss_count))) begin
      shape_fail[0] = 1'b1;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (!walk_active[lane] && ((waiter_valid[lane] != 8'd0) || deliver_valid[lane])) begin
        shape_fail[1] = 1'b1;
      end
      if (walk_space[lane] && (&waiter_valid[lane])) begin
        shape_fail[2] = 1'b1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      logic [4:0] lane_total [2];
      lane_total[0] = 5'd0;
      lane_total[1] = 5'd0;
      for (int lane = 0; lane < 2; lane++) begin
        if ((queue_count[bank][lane] > 4'd8) || (queue_tail[bank][lane] != 3'(queue_head[bank][lane] + queue_count[bank][lane]))) begin
          shape_fail[6] = 1'b1;
        end
        if (queue_full[lane][bank] != (queue_count[bank][lane] == 4'd8)) begin
          shape_fail[7] = 1'b1;
        end
        if ((queue_count[bank][lane] >= 4'd4) && !queue_crowded) begin
          shape_fail[8] = 1'b1;
        end
      end
      if ((order_count[bank] > 5'd16) || (order_tail[bank] != 4'(order_head[bank] + order_count[bank]))) begin
        shape_fail[9] = 1'b1;
      end
      for (int position = 0; position < 16; position++) begin
        if ({1'b0, 4'(position - int'(order_head[bank]))} < order_count[bank]) begin
          if (order_mask[bank][position] == 2'b00) begin
            shape_fail[10] = 1'b1;
          end
          lane_total[0] = lane_total[0] + 5'(order_mask[bank][position][0]);
          lane_total[1] = lane_total[1] + 5'(order_mask[bank][position][1]);
        end
      end
      if ((lane_total[0] != 5'(queue_count[bank][0])) || (lane_total[1] != 5'(queue_count[bank][1]))) begin
        shape_fail[11] = 1'b1;
      end
    end

    // Name only real entries and corners in the requests that can still become misses
    if (second_valid && (second_entry >= 4'(ENTRIES))) begin
      shape_fail[3] = 1'b1;
    end
    for (int position = 0; position < 16; position++) begin
      if (buffer_live[position] && ((buffer_tag[position][5:2] >= 4'(ENTRIES)) || (buffer_tag[position][1:0] == 2'd3))) begin
        shape_fail[4] = 1'b1;
      end
      if (miss_live[position] && ((miss_tag[position][5:2] >= 4'(ENTRIES)) || (miss_tag[position][1:0] == 2'd3))) begin
        shape_fail[4] = 1'b1;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (stage_valid[lane] && ((stage_tag[lane][5:2] >= 4'(ENTRIES)) || (stage_tag[lane][1:0] == 2'd3))) begin
        shape_fail[5] = 1'b1;
      end
    end
    intake_ok = ~primed | ~|{shape_fail[12], shape_fail[5:3], shape_fail[0]};
    memo_ok = ~primed | ~|{shape_fail[13], shape_fail[11:6]};
    lane_ok = ~primed | ~|shape_fail[2:1];
  end

  // Watch one request token, of any entry and corner, fixed for the whole run
  (* keep *) logic [3:0] watch_entry;
  (* keep *) logic [1:0] watch_corner;
  logic [5:0] watch_tag;

  assign watch_tag = {watch_entry, watch_corner};

  (* keep *) logic watch_ok;

  assign watch_ok = (watch_entry < 4'(ENTRIES)) & (watch_corner != 2'd3);

  // Find the places that hold the watched token
  logic       watch_busy;
  logic       watch_done;
  logic [3:0] watch_slot;
  logic       watch_seen;
  logic       watch_twice;
  logic       watch_arriving;
  logic       watch_slot_bad;

  assign watch_busy = busy[watch_entry];
  assign watch_done = done[watch_entry][watch_corner];
  assign watch_slot = entry_slot[watch_entry];

  always_comb begin
    watch_seen = 1'b0;
    watch_twice = 1'b0;
    watch_arriving = mark_vector[watch_entry][watch_corner];
    watch_slot_bad = 1'b0;
    if (second_valid && (second_entry == watch_entry)) begin
      begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
      watch_slot_bad = watch_slot_bad | (second_slot != watch_slot);
    end
    for (int position = 0; position < 16; position++) begin
      if (buffer_live[position] && (buffer_tag[position] == watch_tag)) begin
        begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
        watch_slot_bad = watch_slot_bad | (buffer_slot[position] != watch_slot);
      end
      if (miss_live[position] && (miss_tag[position] == watch_tag)) begin
        begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
        watch_slot_bad = watch_slot_bad | (miss_slot[position] != watch_slot);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (stage_valid[lane] && (stage_tag[lane] == watch_tag)) begin
        begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
        watch_slot_bad = watch_slot_bad | (stage_slot[lane] != watch_slot);
      end
      for (int waiter = 0; waiter < 8; waiter++) begin
        if (waiter_valid[lane][waiter] && (waiter_tag[lane][waiter] == watch_tag)) begin
          begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
        end
      end
      if (deliver_valid[lane] && (deliver_tag[lane] == watch_tag)) begin
        begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
      end
      if (mark_valid[lane] && (mark_tag[lane] == watch_tag)) begin
        begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int position = 0; position < 8; position++) begin
          if (queue_live[bank][lane][position] && (queue_tag[bank][lane][position] == watch_tag)) begin
            begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
          end
        end
      end
      if (read_entry[bank][watch_entry] && read_corner[bank][watch_corner]) begin
        begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
        watch_arriving = 1'b1;
      end
    end
    if (mark_vector[watch_entry][watch_corner]) begin
      begin watch_twice = watch_twice | watch_seen; watch_seen = 1'b1; end
    end
  end

  // The watched token is in exactly one place while its entry is busy and in none otherwise, carries the
  // entry's slot, and has arrived before its entry completes
  (* keep *) logic token_ok;
  (* keep *) logic [2:0] token_fail;

  always_comb begin
    token_fail = '0;
    if (watch_twice || (watch_busy ? (watch_seen == watch_done) : watch_seen)) begin
      token_fail[0] = 1'b1;
    end
    if (watch_slot_bad) begin
      token_fail[1] = 1'b1;
    end
    if (complete[watch_entry] && !(watch_done || watch_arriving)) begin
      token_fail[2] = 1'b1;
    end
    token_ok = ~primed | ~|token_fail;
  end

  // A miss at the head of the queue holding the watched token belongs to a busy slot with a live entry
  (* keep *) logic head_watch_ok;

  assign head_watch_ok = ~primed | ~head_valid | (miss_tag[miss_head] != watch_tag) | (slot_busy[head_slot] & entry_slots[head_slot]);

endmodule
