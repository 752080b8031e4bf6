// Assembly buffer and triangle output

module cvd_assemble #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Entry allocation for an accepted hit
  input  logic                   alloc_valid,
  input  logic [3:0]             alloc_slot,
  input  logic [5:0]             alloc_triangle,
  input  logic [15:0]            alloc_tag,
  input  logic                   alloc_error,
  output logic [3:0]             alloc_entry,
  output logic [4:0]             free_entries,
  output logic                   aged_waiting,
  output logic [15:0]            entry_slots,

  // Memo read returns
  input  logic [3:0][15:0]       read_entry,
  input  logic [3:0][2:0]        read_corner,
  input  logic [3:0][15:0]       next_entry,
  input  logic [3:0][2:0]        next_corner,
  input  logic [3:0][48:0]       read_data,

  // Requests that carry an error
  input  logic [LANES-1:0]       error_mark,
  input  logic [LANES-1:0][5:0]  error_tag,

  // Slot corner and step for the dequantizers
  input  logic [15:0][95:0]      slot_min,
  input  logic [15:0][7:0]       slot_step,

  // Triangle port
  output logic                   tri_valid,
  input  logic                   tri_ready,
  output logic [287:0]           tri_data,
  output logic [15:0]            tri_tag,
  output logic [3:0]             tri_slot,
  output logic [5:0]             tri_triangle,
  output logic                   tri_error,

  output logic                   ev_triangle,
  output logic                   ev_error_triangle
);

  localparam int ENTRIES = 12;
  localparam int AGE_CYCLES = 12;

  // Cycle after the hit's transfer edge in which a conflict-free memo hit completes
  localparam int COMPLETE_CYCLE = 3 + (3 + LANES - 1) / LANES;

  // Entry state
  logic [ENTRIES-1:0]                busy;
  logic [ENTRIES-1:0][2:0]           done;
  logic [ENTRIES-1:0]                hit_error;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;
  logic [ENTRIES-1:0][3:0]           entry_slot;
  logic [ENTRIES-1:0][5:0]           entry_triangle;
  logic [ENTRIES-1:0][15:0]          entry_tag;
  logic [ENTRIES-1:0][2:0][48:0]     entry_vertex;

  // Allocate the lowest free entry
  always_comb begin
    alloc_entry = 4'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!busy[entry]) begin
        alloc_entry = 4'(entry);
      end
    end
  end

  // Report the slots that still have an entry
  always_comb begin
    entry_slots = 16'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (busy[entry]) begin
        entry_slots[entry_slot[entry]] = 1'b1;
      end
    end
  end

  // Hit fields, gated per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_fields
    logic fields_clk;
    logic fields_load;

    assign fields_load = alloc_valid & (alloc_entry == 4'(entry));

    cvd_clock_gate u_gate (
      .clk       (clk),
      .enable    (fields_load | rst),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    logic [3:0]  slot_value;
    logic [5:0]  triangle_value;
    logic [15:0] tag_value;

    always_ff @(posedge fields_clk) begin
      slot_value <= alloc_slot;
      triangle_value <= alloc_triangle;
      tag_value <= alloc_tag;
    end

    assign entry_slot[entry] = slot_value;
    assign entry_triangle[entry] = triangle_value;
    assign entry_tag[entry] = tag_value;
  end

  // Register error marks, then decode them into one vector
  logic [LANES-1:0]        mark_valid;
  logic [LANES-1:0][5:0]   mark_tag;
  logic [ENTRIES-1:0][2:0] mark_vector;
  logic [ENTRIES-1:0][2:0] mark_vector_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int corner = 0; corner < 3; corner++) begin
        mark_vector_next[entry][corner] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (mark_valid[lane] && (mark_tag[lane] == {4'(entry), 2'(corner)})) begin
            mark_vector_next[entry][corner] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= '0;
    end
    else begin
      mark_valid <= error_mark;
    end
  end

  // Stop the mark vector and the free count while no mark, allocation or complete triangle is present,
  // in which case neither changes
  logic idle_clk;
  logic assemble_work;
  logic [ENTRIES-1:0] complete;

  assign assemble_work = alloc_valid | (|complete) | (|mark_valid) | (|mark_vector);

  cvd_clock_gate u_gate_idle (
    .clk       (clk),
    .enable    (assemble_work | rst),
    .scan_en   (scan_en),
    .gated_clk (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      mark_vector <= '0;
    end
    else begin
      mark_vector <= mark_vector_next;
    end
  end

  always_ff @(posedge clk) begin
    mark_tag <= error_tag;
  end

  // Steer each vertex write to its entry and corner
  logic [ENTRIES-1:0][2:0]       vertex_write;
  logic [ENTRIES-1:0][2:0][48:0] vertex_value;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int corner = 0; corner < 3; corner++) begin
        vertex_write[entry][corner] = mark_vector[entry][corner];
        vertex_value[entry][corner] = {mark_vector[entry][corner], 48'd0};
        for (int bank = 0; bank < 4; bank++) begin
          if (read_entry[bank][entry] && read_corner[bank][corner]) begin
            vertex_write[entry][corner] = 1'b1;
            vertex_value[entry][corner] = vertex_value[entry][corner] | read_data[bank];
          end
        end
      end
    end
  end

  // Vertex values, gated per entry and corner
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar corner = 0; corner < 3; corner++) begin : g_corner
      logic vertex_clk;

      cvd_clock_gate u_gate (
        .clk       (clk),
        .enable    (vertex_write[entry][corner] | rst),
        .scan_en   (scan_en),
        .gated_clk (vertex_clk)
      );

      logic [48:0] stored;

      always_ff @(posedge vertex_clk) begin
        stored <= vertex_value[entry][corner];
      end

      assign entry_vertex[entry][corner] = stored;
    end
  end

  // Decode the vertex writes of the next cycle
  logic [ENTRIES-1:0][2:0] vertex_write_next;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int corner = 0; corner < 3; corner++) begin
        vertex_write_next[entry][corner] = mark_vector_next[entry][corner];
        for (int bank = 0; bank < 4; bank++) begin
          if (next_entry[bank][entry] && next_corner[bank][corner]) begin
            vertex_write_next[entry][corner] = 1'b1;
          end
        end
      end
    end
  end

  // Pick a complete triangle. One that completes in its nominal cycle goes first, and at most one does in any
  // cycle, because the hits transfer on different edges. Every other triangle goes oldest first. A triangle
  // counts as complete in the cycle that its last vertex arrives, which the completion register learns a
  // cycle ahead from the returns and marks being issued.
  logic [ENTRIES-1:0]                           complete_next;
  logic [ENTRIES-1:0][1:0]                      elapsed;
  logic [ENTRIES-1:0]                           on_time;
  logic [ENTRIES-1:0]                           on_time_next;
  logic [ENTRIES-1:0][$clog2(AGE_CYCLES+1)-1:0] wait_count;
  logic [ENTRIES-1:0][$clog2(AGE_CYCLES+1)-1:0] wait_count_next;
  logic [ENTRIES-1:0]                           pick;
  logic                                         pick_valid;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pick[entry] = complete[entry];
      for (int other = 0; other < ENTRIES; other++) begin
        if ((other != entry) && complete[other]) begin
          if ((on_time[other] && !on_time[entry]) || ((on_time[other] == on_time[entry]) && older[other][entry])) begin
            pick[entry] = 1'b0;
          end
        end
      end
    end
  end

  assign pick_valid = |complete;

  // Output pipeline: caller registers, dequantizer stage 1, output registers
  logic stage_0_valid;
  logic stage_1_valid;
  logic advance;
  logic take;
  logic stage_0_error;

  // Hold the whole output pipeline while a triangle waits at the port
  assign advance = ~tri_valid | tri_ready;
  assign take = advance & pick_valid;

  // Entry control
  logic [ENTRIES-1:0] alloc_onehot;

  always_comb begin
    alloc_onehot = '0;
    if (alloc_valid) begin
      alloc_onehot[alloc_entry] = 1'b1;
    end
  end

  // Entry state, gated per entry. Every change comes from an allocation, a vertex write, or a busy,
  // complete, on-time or counting entry, so the gate opens only for these.
  localparam logic [1:0] ELAPSED_LAST = 2'(COMPLETE_CYCLE - 2);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_state
    logic state_clk;
    logic state_load;

    assign state_load = alloc_onehot[entry] | busy[entry] | complete[entry] | on_time[entry] | (|vertex_write[entry]) | (elapsed[entry] != ELAPSED_LAST);

    cvd_clock_gate u_gate (
      .clk       (clk),
      .enable    (state_load | rst),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    logic                               busy_value;
    logic [2:0]                         done_value;
    logic                               hit_error_value;
    logic [1:0]                         elapsed_value;
    logic [$clog2(AGE_CYCLES+1)-1:0]    wait_count_value;
    logic                               on_time_value;
    logic                               complete_value;

    always_ff @(posedge state_clk) begin
      if (rst) begin
        busy_value <= 1'b0;
        done_value <= 3'b000;
        hit_error_value <= 1'b0;
        elapsed_value <= 2'd0;
        wait_count_value <= '0;
        on_time_value <= 1'b0;
        complete_value <= 1'b0;
      end
      else begin
        if (alloc_onehot[entry]) begin
          busy_value <= 1'b1;
          done_value <= 3'b000;
          hit_error_value <= alloc_error;
          elapsed_value <= 2'd0;
          wait_count_value <= '0;
        end
        else begin
          if (take && pick[entry]) begin
            busy_value <= 1'b0;
          end
          done_value <= done_value | vertex_write[entry];
          if (elapsed_value != ELAPSED_LAST) begin
            elapsed_value <= elapsed_value + 2'd1;
          end
          wait_count_value <= wait_count_next[entry];
        end
        on_time_value <= on_time_next[entry];
        complete_value <= complete_next[entry];
      end
    end

    assign busy[entry] = busy_value;
    assign done[entry] = done_value;
    assign hit_error[entry] = hit_error_value;
    assign elapsed[entry] = elapsed_value;
    assign wait_count[entry] = wait_count_value;
    assign on_time[entry] = on_time_value;
    assign complete[entry] = complete_value;
  end

  // Age order, gated for allocations
  logic older_clk;

  cvd_clock_gate u_gate_older (
    .clk       (clk),
    .enable    (alloc_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  always_ff @(posedge older_clk) begin
    if (rst) begin
      older <= '0;
    end
    else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int other = 0; other < ENTRIES; other++) begin
          if (alloc_onehot[entry] && (other != entry)) begin
            older[entry][other] <= 1'b0;
          end
          else if (alloc_onehot[other] && (other != entry)) begin
            older[entry][other] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge idle_clk) begin
    if (rst) begin
      free_entries <= 5'(ENTRIES);
    end
    else begin
      free_entries <= free_entries - 5'(alloc_valid) + 5'(take);
    end
  end

  // Count the cycles that each complete triangle waits, and mark the entry whose triangle completes in its
  // nominal cycle
  logic [ENTRIES-1:0] aged;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      wait_count_next[entry] = wait_count[entry];
      if (complete[entry] && advance && !(take && pick[entry]) && (wait_count[entry] != $clog2(AGE_CYCLES+1)'(AGE_CYCLES))) begin
        wait_count_next[entry] = wait_count[entry] + 1'b1;
      end
      aged[entry] = complete[entry] & (wait_count[entry] == $clog2(AGE_CYCLES+1)'(AGE_CYCLES));
      on_time_next[entry] = ~alloc_onehot[entry] & (elapsed[entry] == 2'(COMPLETE_CYCLE - 3));
    end
  end

  // Tell the intake that an aged triangle waits, straight from registers
  assign aged_waiting = |aged;

  // Completion as it will stand in the next cycle

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      complete_next[entry] = busy[entry] & ~(take & pick[entry]) & ~alloc_onehot[entry] & (&(done[entry] | vertex_write[entry] | vertex_write_next[entry]));
    end
  end

  // Select the picked entry
  logic [2:0][48:0] stored_vertex;
  logic [2:0][48:0] arriving_vertex;
  logic [2:0]       arriving;
  logic [2:0][47:0] pick_vertex;
  logic [2:0]       pick_vertex_error;
  logic [3:0]       pick_slot;
  logic [5:0]       pick_triangle;
  logic [15:0]      pick_tag;
  logic             pick_hit_error;
  logic             pick_error;

  always_comb begin
    stored_vertex = '0;
    pick_slot = 4'd0;
    pick_triangle = 6'd0;
    pick_tag = 16'd0;
    pick_hit_error = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick[entry]) begin
        for (int corner = 0; corner < 3; corner++) begin
          stored_vertex[corner] = stored_vertex[corner] | entry_vertex[entry][corner];
        end
        pick_slot = pick_slot | entry_slot[entry];
        pick_triangle = pick_triangle | entry_triangle[entry];
        pick_tag = pick_tag | entry_tag[entry];
        pick_hit_error = pick_hit_error | hit_error[entry];
      end
    end
  end

  // Take a vertex of the picked triangle that arrives in this cycle straight from its source
  logic [3:0][2:0] bank_arriving;
  logic [2:0]      mark_arriving;

  always_comb begin
    bank_arriving = '0;
    mark_arriving = 3'b000;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick[entry]) begin
        for (int bank = 0; bank < 4; bank++) begin
          bank_arriving[bank] = bank_arriving[bank] | (read_entry[bank][entry] ? read_corner[bank] : 3'b000);
        end
        mark_arriving = mark_arriving | mark_vector[entry];
      end
    end
  end

  always_comb begin
    for (int corner = 0; corner < 3; corner++) begin
      arriving[corner] = mark_arriving[corner];
      arriving_vertex[corner] = {mark_arriving[corner], 48'd0};
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_arriving[bank][corner]) begin
          arriving[corner] = 1'b1;
          arriving_vertex[corner] = arriving_vertex[corner] | read_data[bank];
        end
      end
      pick_vertex[corner] = arriving[corner] ? arriving_vertex[corner][47:0] : stored_vertex[corner][47:0];
      pick_vertex_error[corner] = arriving[corner] ? arriving_vertex[corner][48] : stored_vertex[corner][48];
    end
  end

  assign pick_error = pick_hit_error | (|pick_vertex_error);

  // Look up the slot's corner and step through a one-hot select, which is faster than the slot number
  logic [15:0] pick_slot_select;
  logic [95:0] pick_min;
  logic [7:0]  pick_step;

  always_comb begin
    pick_slot_select = 16'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick[entry]) begin
        pick_slot_select = pick_slot_select | (16'd1 << entry_slot[entry]);
      end
    end
    pick_min = 96'd0;
    pick_step = 8'd0;
    for (int slot = 0; slot < 16; slot++) begin
      if (pick_slot_select[slot]) begin
        pick_min = pick_min | slot_min[slot];
        pick_step = pick_step | slot_step[slot];
      end
    end
  end

  // Caller registers, with the corner and step copied per vertex to keep their fan-out low. The error bit
  // travels beside the stages and clears the dequantizer outputs at stage 2, because zeroing at the pick
  // would put the error bit on the pick's path.
  logic             stage_0_clk;
  logic             stage_0_fields_clk;
  logic [2:0][47:0] stage_0_vertex;
  logic [2:0][95:0] stage_0_min;
  logic [2:0][7:0]  stage_0_step;
  logic [15:0]      stage_0_tag;
  logic [3:0]       stage_0_slot;
  logic [5:0]       stage_0_triangle;

  cvd_clock_gate u_gate_stage_0 (
    .clk       (clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_0_clk)
  );

  always_ff @(posedge stage_0_clk) begin
    stage_0_vertex <= pick_vertex;
    stage_0_min <= {3{pick_min}};
    stage_0_step <= {3{pick_step}};
  end

  cvd_clock_gate u_gate_stage_0_fields (
    .clk       (clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_0_fields_clk)
  );

  always_ff @(posedge stage_0_fields_clk) begin
    stage_0_tag <= pick_tag;
    stage_0_slot <= pick_slot;
    stage_0_triangle <= pick_triangle;
    stage_0_error <= pick_error;
  end

  // Hit fields beside the dequantizer stages
  logic        load_1;
  logic        load_2;
  logic        stage_1_clk;
  logic        stage_2_clk;
  logic [15:0] stage_1_tag;
  logic [3:0]  stage_1_slot;
  logic [5:0]  stage_1_triangle;
  logic        stage_1_error;

  assign load_1 = advance & stage_0_valid;
  assign load_2 = advance & stage_1_valid;

  cvd_clock_gate u_gate_stage_1 (
    .clk       (clk),
    .enable    (load_1 | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    stage_1_tag <= stage_0_tag;
    stage_1_slot <= stage_0_slot;
    stage_1_triangle <= stage_0_triangle;
    stage_1_error <= stage_0_error;
  end

  cvd_clock_gate u_gate_stage_2 (
    .clk       (clk),
    .enable    (load_2 | rst),
    .scan_en   (scan_en),
    .gated_clk (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    tri_tag <= stage_1_tag;
    tri_slot <= stage_1_slot;
    tri_triangle <= stage_1_triangle;
    tri_error <= stage_1_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_0_valid <= 1'b0;
      stage_1_valid <= 1'b0;
      tri_valid <= 1'b0;
    end
    else if (advance) begin
      stage_0_valid <= pick_valid;
      stage_1_valid <= stage_0_valid;
      tri_valid <= stage_1_valid;
    end
  end

  // Dequantizers, vertex k axis a at tri_data[96k + 32a +: 32]
  for (genvar corner = 0; corner < 3; corner++) begin : g_vertex
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      cvd_dequant u_dequant (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .load_1  (load_1),
        .load_2  (load_2),
        .zero_2  (stage_1_error),
        .min_in  (stage_0_min[corner][32 * axis +: 32]),
        .step_in (stage_0_step[corner]),
        .q_in    (stage_0_vertex[corner][16 * axis +: 16]),
        .result  (tri_data[96 * corner + 32 * axis +: 32])
      );
    end
  end

`ifndef SYNTHESIS
  // Check the bound on waiting. A complete triangle ages after AGE_CYCLES cycles, and the intake takes no hit
  // from the next edge on, so at most COMPLETE_CYCLE + 1 on-time triangles and ENTRIES - 1 older ones can
  // still go ahead of it.
  localparam int WAIT_BOUND = AGE_CYCLES + COMPLETE_CYCLE + 1 + ENTRIES - 1;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_wait_check
    logic [5:0] waited;

    always_ff @(posedge clk) begin
      if (rst || !complete[entry] || (take && pick[entry])) begin
        waited <= 6'd0;
      end
      else if (advance) begin
        waited <= waited + 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) waited <= 6'(WAIT_BOUND))
      else $error("assembly entry %0d waited %0d cycles while complete", entry, waited);
  end
`endif

  // Transfer events for the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_triangle <= 1'b0;
      ev_error_triangle <= 1'b0;
    end
    else begin
      ev_triangle <= tri_valid & tri_ready;
      ev_error_triangle <= tri_valid & tri_ready & tri_error;
    end
  end

endmodule
