// Memo banks, queues and valid bits

module cvd_memo #(
  parameter int LANES = 3,
  // Three and four lanes need two more entries, or the intake holds back random memo hits too often
  parameter int QUEUE_DEPTH = (LANES < 3) ? 8 : 10
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Memo-hit reads from the lane checks; offer marks a lane with any request, push one that reads
  input  logic [LANES-1:0]       offer,
  input  logic [LANES-1:0]       push,
  input  logic [LANES-1:0][1:0]  push_bank,
  input  logic [LANES-1:0][7:0]  push_row,
  input  logic [LANES-1:0][5:0]  push_tag,
  output logic                   queue_crowded,

  // Walk writes
  input  logic [LANES-1:0]       write_valid,
  input  logic [LANES-1:0][1:0]  write_bank,
  input  logic [LANES-1:0][7:0]  write_row,
  input  logic [LANES-1:0][3:0]  write_gen,
  input  logic [LANES-1:0][48:0] write_data,

  // Slot state from the fill unit
  input  logic [15:0]            slot_valid,
  input  logic [15:0][3:0]       slot_gen,
  input  logic                   clear,
  input  logic [3:0]             clear_slot,

  // Walk results, returned to the assembly buffer in a bank's free read slot
  input  logic [LANES-1:0]       deliver_valid,
  input  logic [LANES-1:0][5:0]  deliver_tag,
  input  logic [LANES-1:0][48:0] deliver_data,
  output logic [LANES-1:0]       deliver_grant,

  // Read returns, valid in the cycle after the read
  output logic [3:0][15:0]       read_entry,
  output logic [3:0][2:0]        read_corner,
  output logic [3:0][15:0]       next_entry,
  output logic [3:0][2:0]        next_corner,
  output logic [3:0][48:0]       read_data,

  output logic [15:0][63:0]      valid_bits,
  output logic [15:0]            write_busy
);

  localparam int POINTER = $clog2(QUEUE_DEPTH);

  // Stop the control registers while no queue holds a request and no request, write or result is on its
  // way. Every one of them keeps its value then, so the gate changes no output.
  logic            idle_clk;
  logic            memo_work;
  logic            walk_return;
  logic [3:0]      pending_valid;
  logic [3:0]      queue_read;

  assign memo_work = (|queue_read) | (|offer) | (|write_valid) | (|pending_valid) | (|deliver_valid) | walk_return | (|read_corner);

  cvd_clock_gate u_gate_idle (
    .clk       (clk),
    .enable    (memo_work | rst),
    .scan_en   (scan_en),
    .gated_clk (idle_clk)
  );

  // A queue per bank and lane, so that a lane's push needs no count of the other lanes' pushes
  logic [3:0][LANES-1:0][QUEUE_DEPTH-1:0][7:0] queue_row;
  logic [3:0][LANES-1:0][QUEUE_DEPTH-1:0][5:0] queue_tag;
  logic [3:0][LANES-1:0][POINTER-1:0]          queue_head;
  logic [3:0][LANES-1:0][POINTER-1:0]          queue_tail;
  logic [3:0][LANES-1:0][POINTER:0]            queue_count;
  logic [3:0][LANES-1:0][POINTER:0]            queue_count_next;
  logic [3:0][LANES-1:0]                       queue_push;
  logic [3:0][LANES-1:0]                       queue_pop;
  logic [LANES-1:0][3:0]                       queue_full;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_push[bank][lane] = push[lane] & (push_bank[lane] == 2'(bank));
      end
    end
  end

  // Write every offered request at the tail, which moves only for a push, so the late hit bit enables no entry.
  // A full queue's tail is its head, so it takes no write. Each entry's gate opens for an offer of its lane at
  // its position and leaves out the bank, which comes late from the directory, so the bank stays the write's
  // condition.
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_queue_lane
      for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
        logic entry_clk;

        cvd_clock_gate u_gate (
          .clk       (clk),
          .enable    (offer[lane] & ~queue_full[lane][bank] & (queue_tail[bank][lane] == POINTER'(entry))),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        logic [7:0] row_value;
        logic [5:0] tag_value;

        always_ff @(posedge entry_clk) begin
          if (push_bank[lane] == 2'(bank)) begin
            row_value <= push_row[lane];
            tag_value <= push_tag[lane];
          end
        end

        assign queue_row[bank][lane][entry] = row_value;
        assign queue_tag[bank][lane][entry] = tag_value;
      end
    end
  end

  // Keep the bank's arrival order as one lane mask per cycle with pushes, and read the oldest cycle's requests
  // first, the lowest lane among them first. Lane j takes the j-th oldest request, so this is the order of
  // the hits.
  localparam int ORDER_DEPTH = QUEUE_DEPTH * LANES;
  localparam int ORDER_POINTER = $clog2(ORDER_DEPTH);

  logic [3:0][ORDER_DEPTH-1:0][LANES-1:0] order_mask;
  logic [3:0][ORDER_POINTER-1:0]          order_head;
  logic [3:0][ORDER_POINTER-1:0]          order_tail;
  logic [3:0][ORDER_POINTER:0]            order_count;
  logic [3:0][LANES-1:0]                  head_mask;
  logic [3:0]                             order_push;
  logic [3:0]                             order_pop;
  logic [3:0][$clog2(LANES)-1:0]          serve_lane;

  always_comb begin
    queue_read = 4'b0000;
    serve_lane = '0;
    queue_pop = '0;
    order_pop = 4'b0000;
    for (int bank = 0; bank < 4; bank++) begin
      order_push[bank] = |queue_push[bank];
      head_mask[bank] = order_mask[bank][order_head[bank]];
      queue_read[bank] = (order_count[bank] != '0);
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (head_mask[bank][lane]) begin
          serve_lane[bank] = $clog2(LANES)'(lane);
        end
      end
      if (queue_read[bank]) begin
        queue_pop[bank][serve_lane[bank]] = 1'b1;
        order_pop[bank] = ((head_mask[bank] & ~(LANES'(1) << serve_lane[bank])) == '0);
      end
    end
  end

  // Gate the masks in groups of four entries, opened for a read at the head or an offer at the tail. Any
  // lane's offer opens the tail's group, because the push itself comes late from the directory.
  localparam int ORDER_GROUP = 4;
  localparam int ORDER_GROUPS = (ORDER_DEPTH + ORDER_GROUP - 1) / ORDER_GROUP;

  logic [3:0] head_served;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      head_served[bank] = queue_read[bank] & ~order_pop[bank];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_order_bank
    for (genvar group = 0; group < ORDER_GROUPS; group++) begin : g_order_group
      localparam int FIRST = group * ORDER_GROUP;
      localparam int COUNT = (ORDER_DEPTH - FIRST < ORDER_GROUP) ? ORDER_DEPTH - FIRST : ORDER_GROUP;

      logic group_clk;
      logic head_here;
      logic tail_here;

      assign head_here = (order_head[bank] / ORDER_POINTER'(ORDER_GROUP)) == ORDER_POINTER'(group);
      assign tail_here = (order_tail[bank] / ORDER_POINTER'(ORDER_GROUP)) == ORDER_POINTER'(group);

      cvd_clock_gate u_gate (
        .clk       (clk),
        .enable    ((queue_read[bank] & head_here) | ((|offer) & tail_here)),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      logic [COUNT-1:0][LANES-1:0] masks;

      always_ff @(posedge group_clk) begin
        for (int index = 0; index < COUNT; index++) begin
          if (head_served[bank] && (order_head[bank] == ORDER_POINTER'(FIRST + index))) begin
            masks[index] <= head_mask[bank] & ~(LANES'(1) << serve_lane[bank]);
          end
          if (order_push[bank] && (order_tail[bank] == ORDER_POINTER'(FIRST + index))) begin
            masks[index] <= queue_push[bank];
          end
        end
      end

      for (genvar index = 0; index < COUNT; index++) begin : g_mask
        assign order_mask[bank][FIRST + index] = masks[index];
      end
    end
  end

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      order_count <= '0;
    end
    else begin
      for (int bank = 0; bank < 4; bank++) begin
        order_count[bank] <= order_count[bank] + (ORDER_POINTER + 1)'(order_push[bank]) - (ORDER_POINTER + 1)'(order_pop[bank]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue_count_next[bank][lane] = queue_count[bank][lane] + (POINTER + 1)'(queue_push[bank][lane]) - (POINTER + 1)'(queue_pop[bank][lane]);
      end
    end
  end

  // Mark the full queues, and tell the intake when a queue is too long to take a hit's requests. From the
  // intake's decision to a new hit's last request a lane queue takes at most one push a cycle, for
  // LAST_TAKE + 2 cycles counting the decision's own, so a queue shorter than CROWDED_COUNT never overflows.
  localparam int LAST_TAKE = 1 + (3 + LANES - 1) / LANES;
  localparam int CROWDED_COUNT = QUEUE_DEPTH - LAST_TAKE - 1;

  logic [LANES-1:0][3:0] full_next;
  logic                  crowded_next;

  always_comb begin
    crowded_next = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        full_next[lane][bank] = (queue_count_next[bank][lane] == (POINTER + 1)'(QUEUE_DEPTH));
        if (queue_count_next[bank][lane] >= (POINTER + 1)'(CROWDED_COUNT)) begin
          crowded_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_full <= '0;
      queue_crowded <= 1'b0;
    end
    else begin
      queue_count <= queue_count_next;
      queue_full <= full_next;
      queue_crowded <= crowded_next;
    end
  end

  // Pointers, gated per bank, opened for a read of the bank or an offer of any lane
  for (genvar bank = 0; bank < 4; bank++) begin : g_pointer
    logic pointer_clk;

    cvd_clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_read[bank] | (|offer) | rst),
      .scan_en   (scan_en),
      .gated_clk (pointer_clk)
    );

    logic [ORDER_POINTER-1:0]       order_head_value;
    logic [ORDER_POINTER-1:0]       order_tail_value;
    logic [LANES-1:0][POINTER-1:0]  queue_head_value;
    logic [LANES-1:0][POINTER-1:0]  queue_tail_value;

    always_ff @(posedge pointer_clk) begin
      if (rst) begin
        order_head_value <= '0;
        order_tail_value <= '0;
        queue_head_value <= '0;
        queue_tail_value <= '0;
      end
      else begin
        if (order_pop[bank]) begin
          order_head_value <= (order_head_value == ORDER_POINTER'(ORDER_DEPTH - 1)) ? '0 : order_head_value + 1'b1;
        end
        if (order_push[bank]) begin
          order_tail_value <= (order_tail_value == ORDER_POINTER'(ORDER_DEPTH - 1)) ? '0 : order_tail_value + 1'b1;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (queue_pop[bank][lane]) begin
            queue_head_value[lane] <= (queue_head_value[lane] == POINTER'(QUEUE_DEPTH - 1)) ? '0 : queue_head_value[lane] + 1'b1;
          end
          if (queue_push[bank][lane]) begin
            queue_tail_value[lane] <= (queue_tail_value[lane] == POINTER'(QUEUE_DEPTH - 1)) ? '0 : queue_tail_value[lane] + 1'b1;
          end
        end
      end
    end

    assign order_head[bank] = order_head_value;
    assign order_tail[bank] = order_tail_value;
    assign queue_head[bank] = queue_head_value;
    assign queue_tail[bank] = queue_tail_value;
  end

`ifndef SYNTHESIS
  // Check that no request joins a full queue, which the intake's rule on crowded queues rules out
  for (genvar bank = 0; bank < 4; bank++) begin : g_full_check
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_push[bank][lane] && queue_full[lane][bank]))
        else $error("memo queue of bank %0d lane %0d overflows", bank, lane);
    end
  end
`endif

  // Head of the queue that each bank serves
  logic [3:0][7:0] read_row;
  logic [3:0][5:0] head_tag;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_row[bank] = queue_row[bank][serve_lane[bank]][queue_head[bank][serve_lane[bank]]];
      head_tag[bank] = queue_tag[bank][serve_lane[bank]][queue_head[bank][serve_lane[bank]]];
    end
  end

  // Rotate the write priority among lanes every cycle. It stays on the free clock, because it decides which
  // of two walk writes that meet on a bank is kept.
  logic [$clog2(LANES)-1:0] write_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_first <= '0;
    end
    else if (write_first == $clog2(LANES)'(LANES - 1)) begin
      write_first <= '0;
    end
    else begin
      write_first <= write_first + 1'b1;
    end
  end

  // One waiting write per bank, which lands in the next cycle without a read
  logic [3:0][7:0]   pending_row;
  logic [3:0][3:0]   pending_gen;
  logic [3:0][48:0]  pending_data;
  logic [3:0]        pending_allowed;
  logic [3:0]        bank_write;

  // Land a waiting write only while its slot is valid and still has the walk's fill generation
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pending_allowed[bank] = slot_valid[pending_row[bank][7:4]] & (slot_gen[pending_row[bank][7:4]] == pending_gen[bank]);
      bank_write[bank] = pending_valid[bank] & ~queue_read[bank] & pending_allowed[bank];
    end
  end

  // Take one new write per bank; it is dropped when the waiting one cannot leave this cycle
  logic [LANES-1:0][$clog2(LANES)-1:0] write_order;

  always_comb begin
    for (int step = 0; step < LANES; step++) begin
      write_order[step] = $clog2(LANES)'((int'(write_first) + step) % LANES);
    end
  end

  logic [3:0]                    offer_valid;
  logic [3:0][$clog2(LANES)-1:0] offer_lane;
  logic [3:0]                    pending_free;

  always_comb begin
    offer_valid = 4'b0000;
    offer_lane = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int step = LANES - 1; step >= 0; step--) begin
        if (write_valid[write_order[step]] && (write_bank[write_order[step]] == 2'(bank))) begin
          offer_valid[bank] = 1'b1;
          offer_lane[bank] = write_order[step];
        end
      end
      pending_free[bank] = ~pending_valid[bank] | ~queue_read[bank];
    end
  end

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      pending_valid <= 4'b0000;
    end
    else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (pending_free[bank]) begin
          pending_valid[bank] <= offer_valid[bank];
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_pending
    logic pending_clk;

    cvd_clock_gate u_gate (
      .clk       (clk),
      .enable    (pending_free[bank] & offer_valid[bank]),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    logic [7:0]  row_value;
    logic [3:0]  gen_value;
    logic [48:0] data_value;

    always_ff @(posedge pending_clk) begin
      row_value <= write_row[offer_lane[bank]];
      gen_value <= write_gen[offer_lane[bank]];
      data_value <= write_data[offer_lane[bank]];
    end

    assign pending_row[bank] = row_value;
    assign pending_gen[bank] = gen_value;
    assign pending_data[bank] = data_value;
  end

  // Drive the banks
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[bank] = queue_read[bank] ? read_row[bank] : pending_row[bank];
      bank_wdata[bank] = {15'd0, pending_data[bank]};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    cvd_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (queue_read[bank] | bank_write[bank]),
      .we      (bank_write[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (bank_wdata[bank]),
      .rdata   (bank_rdata[bank])
    );
  end

  // Send one walk result a cycle through a bank that reads nothing, lanes in rotating order
  logic [$clog2(LANES)-1:0] deliver_first;
  logic                     deliver_found;
  logic [$clog2(LANES)-1:0] deliver_pick;
  logic                     idle_found;
  logic [1:0]               idle_bank;
  logic [LANES-1:0][$clog2(LANES)-1:0] deliver_order;

  always_comb begin
    for (int step = 0; step < LANES; step++) begin
      deliver_order[step] = $clog2(LANES)'((int'(deliver_first) + step) % LANES);
    end
  end

  always_comb begin
    deliver_found = 1'b0;
    deliver_pick = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (deliver_valid[deliver_order[step]]) begin
        deliver_found = 1'b1;
        deliver_pick = deliver_order[step];
      end
    end
    idle_found = 1'b0;
    idle_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (!queue_read[bank]) begin
        idle_found = 1'b1;
        idle_bank = 2'(bank);
      end
    end
  end

  logic deliver_take;

  assign deliver_take = deliver_found & idle_found;

  always_comb begin
    deliver_grant = '0;
    if (deliver_take) begin
      deliver_grant[deliver_pick] = 1'b1;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      deliver_first <= '0;
    end
    else if (deliver_take) begin
      deliver_first <= (deliver_pick == $clog2(LANES)'(LANES - 1)) ? '0 : deliver_pick + 1'b1;
    end
  end

  logic [1:0]  walk_bank;
  logic [48:0] walk_data;

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      walk_return <= 1'b0;
    end
    else begin
      walk_return <= deliver_take;
    end
  end

  always_ff @(posedge idle_clk) begin
    walk_bank <= idle_bank;
    walk_data <= deliver_data[deliver_pick];
  end

  // Decode each return's tag for the assembly buffer, which also sees it a cycle early
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      next_entry[bank] = queue_read[bank] ? (16'd1 << head_tag[bank][5:2]) : 16'd0;
      next_corner[bank] = queue_read[bank] ? (3'd1 << head_tag[bank][1:0]) : 3'd0;
      if (deliver_take && (idle_bank == 2'(bank))) begin
        next_entry[bank] = 16'd1 << deliver_tag[deliver_pick][5:2];
        next_corner[bank] = 3'd1 << deliver_tag[deliver_pick][1:0];
      end
    end
  end

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      read_entry <= '0;
      read_corner <= '0;
    end
    else begin
      read_entry <= next_entry;
      read_corner <= next_corner;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_data[bank] = (walk_return && (walk_bank == 2'(bank))) ? walk_data : bank_rdata[bank][48:0];
    end
  end

  // Valid bits, gated per slot
  logic [15:0][63:0] valid_set;
  logic [15:0]       valid_enable;
  logic [15:0]       valid_clear;

  always_comb begin
    valid_set = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_write[bank]) begin
        valid_set[bank_addr[bank][7:4]][{bank_addr[bank][3:0], 2'(bank)}] = 1'b1;
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      valid_clear[slot] = rst | (clear & (clear_slot == 4'(slot)));
      valid_enable[slot] = valid_clear[slot] | (|valid_set[slot]);
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic slot_clk;

    cvd_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid_enable[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [63:0] bits;

    always_ff @(posedge slot_clk) begin
      if (valid_clear[slot]) begin
        bits <= 64'd0;
      end
      else begin
        bits <= bits | valid_set[slot];
      end
    end

    assign valid_bits[slot] = bits;
  end

  // Slots with a walk write in flight
  always_comb begin
    write_busy = 16'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_valid[lane]) begin
        write_busy[write_row[lane][7:4]] = 1'b1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (pending_valid[bank]) begin
        write_busy[pending_row[bank][7:4]] = 1'b1;
      end
    end
  end

endmodule
