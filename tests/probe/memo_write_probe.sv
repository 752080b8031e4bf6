// Memo walk write probe

`timescale 1ns/1ps

module memo_write_probe #(
  parameter int LANES = 2
) (
  input logic                   clk,
  input logic                   rst,

  input logic [LANES-1:0]       request_valid,
  input logic [LANES-1:0]       request_error,
  input logic [LANES-1:0][3:0]  request_slot,
  input logic [LANES-1:0][5:0]  request_vertex,
  input logic [LANES-1:0]       miss_push,

  input logic [LANES-1:0]       assign_valid,
  input logic                   assign_start,
  input logic [3:0]             assign_slot,
  input logic [2:0]             assign_group,
  input logic [2:0]             assign_index,
  input logic [LANES-1:0]       walk_active,
  input logic [LANES-1:0][3:0]  walk_slot,
  input logic [LANES-1:0][2:0]  walk_group,

  input logic [LANES-1:0]       write_valid,
  input logic [LANES-1:0][1:0]  write_bank,
  input logic [LANES-1:0][7:0]  write_row,

  input logic [3:0]             queue_read,
  input logic [3:0]             pending_valid,
  input logic [3:0][7:0]        pending_row,
  input logic [3:0]             pending_allowed,
  input logic [3:0]             offer_valid,
  input logic [3:0][$clog2(LANES)-1:0] offer_lane,
  input logic [15:0][63:0]      valid_bits,
  input logic                   clear,
  input logic [3:0]             clear_slot,

  input logic                   walk_count_clear,
  input logic [31:0]            walk_count,
  input logic                   register_carry,
  input logic                   register_write,
  input logic [7:0]             register_address
);

  // Fate of the last write of each vertex since its slot's header
  localparam byte NONE = 0;
  localparam byte WAITING = 1;
  localparam byte DROPPED_SAME_CYCLE = 2;
  localparam byte DROPPED_BUSY = 3;
  localparam byte LANDED = 4;
  localparam byte REFUSED = 5;

  byte fate [16][64];
  bit  requested [16][8];
  bit  walked [16][8];

  // Counts, cumulative from time zero
  longint walks_started = 0;
  longint active_rises = 0;
  longint counter_base = 0;
  longint counter_lag [3] = '{0, 0, 0};
  longint counter_cycles = 0;
  longint counter_mismatches = 0;
  longint counter_reads = 0;
  longint requests = 0;
  longint misses = 0;
  longint pairs = 0;
  longint offered = 0;
  longint taken = 0;
  longint dropped_same_cycle = 0;
  longint dropped_busy = 0;
  longint dropped_busy_shared = 0;
  longint landed = 0;
  longint landed_on_valid = 0;
  longint refused = 0;
  longint repeat_valid = 0;
  longint repeat_in_flight = 0;
  longint repeat_same_cycle = 0;
  longint repeat_busy = 0;
  longint repeat_unbuilt = 0;

  logic [LANES-1:0] active_before = '0;

  int    history = 0;
  string history_name;

  initial begin
    if ($value$plusargs("probe_history=%s", history_name)) begin
      history = $fopen(history_name, "w");
      $fdisplay(history, "time_ns walks pairs requests misses offered taken dropped_same_cycle dropped_busy landed refused");
    end
  end

  function automatic void forget_slot(int slot);
    for (int vertex = 0; vertex < 64; vertex++) begin
      fate[slot][vertex] = NONE;
    end
    for (int group = 0; group < 8; group++) begin
      requested[slot][group] = 1'b0;
      walked[slot][group] = 1'b0;
    end
  endfunction

  // Tell whether a write of the vertex waits in a lane or a bank register, or a walk of its group runs
  function automatic bit in_flight(int slot, int vertex);
    logic [7:0] row;
    row = {4'(slot), 4'(vertex >> 2)};
    if (pending_valid[vertex % 4] && pending_row[vertex % 4] == row) begin
      return 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_valid[lane] && write_row[lane] == row && int'(write_bank[lane]) == vertex % 4) begin
        return 1'b1;
      end
      if (walk_active[lane] && int'(walk_slot[lane]) == slot && int'(walk_group[lane]) == vertex / 8) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    longint total_before;
    total_before = offered + walks_started + requests + landed + refused;

    if (rst) begin
      for (int slot = 0; slot < 16; slot++) begin
        forget_slot(slot);
      end
      counter_base = walks_started;
      counter_lag = '{walks_started, walks_started, walks_started};
      active_before = '0;
    end
    else begin
      // Compare WALK_COUNT with the starts up to three cycles back, since it changes two edges after a start
      counter_cycles++;
      if (longint'(walk_count) != counter_lag[2] - counter_base) begin
        counter_mismatches++;
        if (counter_mismatches <= 5) begin
          $display("PROBE note WALK_COUNT %0d at %0.3f ns, the probe expects %0d", walk_count, $realtime,
                   counter_lag[2] - counter_base);
        end
      end
      if (walk_count_clear) begin
        counter_base = counter_lag[2];
      end
      if (register_carry && !register_write && register_address == 8'h1C) begin
        counter_reads++;
      end

      // Count walk starts three ways
      for (int lane = 0; lane < LANES; lane++) begin
        if (assign_valid[lane] && assign_start) begin
          int slot;
          int vertex;
          slot = int'(assign_slot);
          vertex = 8 * int'(assign_group) + int'(assign_index);
          walks_started++;
          if (walked[slot][assign_group]) begin
            if (valid_bits[slot][vertex]) begin
              repeat_valid++;
            end
            else if (in_flight(slot, vertex)) begin
              repeat_in_flight++;
            end
            else if (fate[slot][vertex] == DROPPED_SAME_CYCLE) begin
              repeat_same_cycle++;
            end
            else if (fate[slot][vertex] == DROPPED_BUSY) begin
              repeat_busy++;
            end
            else begin
              repeat_unbuilt++;
            end
          end
          walked[slot][assign_group] = 1'b1;
        end
        if (walk_active[lane] && !active_before[lane]) begin
          active_rises++;
        end
      end
      active_before = walk_active;

      // Shift one element at a time, because the simulator copies a self-referencing pattern element by element
      counter_lag[2] = counter_lag[1];
      counter_lag[1] = counter_lag[0];
      counter_lag[0] = walks_started;

      // Record error-free requests and the (slot, group) pairs new since the slot's header
      for (int lane = 0; lane < LANES; lane++) begin
        if (request_valid[lane] && !request_error[lane]) begin
          requests++;
          if (!requested[request_slot[lane]][request_vertex[lane][5:3]]) begin
            requested[request_slot[lane]][request_vertex[lane][5:3]] = 1'b1;
            pairs++;
          end
        end
        if (miss_push[lane]) begin
          misses++;
        end
      end

      // Follow each bank's write register out, then the new writes in
      for (int bank = 0; bank < 4; bank++) begin
        if (pending_valid[bank] && !queue_read[bank]) begin
          int slot;
          int vertex;
          slot = int'(pending_row[bank][7:4]);
          vertex = 4 * int'(pending_row[bank][3:0]) + bank;
          if (pending_allowed[bank]) begin
            landed++;
            if (valid_bits[slot][vertex]) begin
              landed_on_valid++;
            end
            fate[slot][vertex] = LANDED;
          end
          else begin
            refused++;
            fate[slot][vertex] = REFUSED;
          end
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        int  offers;
        bit  free;
        offers = 0;
        free = !pending_valid[bank] || !queue_read[bank];
        for (int lane = 0; lane < LANES; lane++) begin
          if (write_valid[lane] && int'(write_bank[lane]) == bank) begin
            int slot;
            int vertex;
            slot = int'(write_row[lane][7:4]);
            vertex = 4 * int'(write_row[lane][3:0]) + bank;
            offers++;
            offered++;
            if (!free) begin
              dropped_busy++;
              fate[slot][vertex] = DROPPED_BUSY;
            end
            else if (offer_valid[bank] && int'(offer_lane[bank]) == lane) begin
              taken++;
              fate[slot][vertex] = WAITING;
            end
            else begin
              dropped_same_cycle++;
              fate[slot][vertex] = DROPPED_SAME_CYCLE;
            end
          end
        end
        if (!free && offers > 1) begin
          dropped_busy_shared += offers;
        end
      end

      // Forget a slot whose header took effect
      if (clear) begin
        forget_slot(int'(clear_slot));
      end
    end

    if (history != 0 && offered + walks_started + requests + landed + refused != total_before) begin
      $fdisplay(history, "%0.3f %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, walks_started, pairs, requests,
                misses, offered, taken, dropped_same_cycle, dropped_busy, landed, refused);
    end
  end

  // Print the totals and the two cross-checks
  final begin
    longint waiting;
    waiting = 0;
    for (int bank = 0; bank < 4; bank++) begin
      waiting += longint'(pending_valid[bank]);
    end
    if (history != 0) begin
      $fclose(history);
    end
    $display("PROBE lanes %0d", LANES);
    $display("PROBE walks_started %0d", walks_started);
    $display("PROBE walk_active_rises %0d", active_rises);
    $display("PROBE walk_count_register %0d", walk_count);
    $display("PROBE walk_count_cycles_checked %0d", counter_cycles);
    $display("PROBE walk_count_mismatches %0d", counter_mismatches);
    $display("PROBE walk_count_reads %0d", counter_reads);
    $display("PROBE requests %0d", requests);
    $display("PROBE misses %0d", misses);
    $display("PROBE pairs %0d", pairs);
    $display("PROBE writes_offered %0d", offered);
    $display("PROBE writes_taken %0d", taken);
    $display("PROBE dropped_same_cycle %0d", dropped_same_cycle);
    $display("PROBE dropped_busy %0d", dropped_busy);
    $display("PROBE dropped_busy_shared %0d", dropped_busy_shared);
    $display("PROBE landed %0d", landed);
    $display("PROBE landed_on_valid %0d", landed_on_valid);
    $display("PROBE refused %0d", refused);
    $display("PROBE waiting_at_end %0d", waiting);
    $display("PROBE repeat_walks_valid %0d", repeat_valid);
    $display("PROBE repeat_walks_in_flight %0d", repeat_in_flight);
    $display("PROBE repeat_walks_same_cycle_drop %0d", repeat_same_cycle);
    $display("PROBE repeat_walks_busy_drop %0d", repeat_busy);
    $display("PROBE repeat_walks_unbuilt %0d", repeat_unbuilt);
    if (walks_started == active_rises && counter_mismatches == 0 && counter_cycles > 0) begin
      $display("PROBE walk_check agree");
    end
    else begin
      $display("PROBE walk_check mismatch");
    end
    if (taken == landed + refused + waiting) begin
      $display("PROBE write_check agree");
    end
    else begin
      $display("PROBE write_check mismatch");
    end
  end

endmodule

bind mattock_cvd memo_write_probe #(
  .LANES (LANES)
) u_memo_write_probe (
  .clk              (clk),
  .rst              (rst),
  .request_valid    (request_valid),
  .request_error    (request_error),
  .request_slot     (request_slot),
  .request_vertex   (request_vertex),
  .miss_push        (miss_push),
  .assign_valid     (assign_valid),
  .assign_start     (assign_start),
  .assign_slot      (assign_slot),
  .assign_group     (assign_group),
  .assign_index     (assign_index),
  .walk_active      (walk_active),
  .walk_slot        (walk_slot),
  .walk_group       (walk_group),
  .write_valid      (memo_write_valid),
  .write_bank       (memo_write_bank),
  .write_row        (memo_write_row),
  .queue_read       (u_memo.queue_read),
  .pending_valid    (u_memo.pending_valid),
  .pending_row      (u_memo.pending_row),
  .pending_allowed  (u_memo.pending_allowed),
  .offer_valid      (u_memo.offer_valid),
  .offer_lane       (u_memo.offer_lane),
  .valid_bits       (memo_valid),
  .clear            (memo_clear),
  .clear_slot       (memo_clear_slot),
  .walk_count_clear (u_regs.clear_count[3]),
  .walk_count       (u_regs.count[3]),
  .register_carry   (u_regs.carry),
  .register_write   (u_regs.write_held),
  .register_address (u_regs.addr_held)
);
