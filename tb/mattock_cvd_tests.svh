// Mattock-CVD bench runs

  // Pick the good triangle of a slot whose deepest vertex sits farthest from its group anchor
  function automatic int deep_triangle(int slot);
    int list [$];
    int best;
    int best_depth;
    good_triangles(slot, 1'b0, list);
    best = (list.size() > 0) ? list[0] % 64 : 0;
    best_depth = -1;
    foreach (list[index]) begin
      for (int corner = 0; corner < 3 + unroll_guard; corner++) begin
        int depth;
        depth = triangle_vertex(slot_content[slot], list[index] % 64, corner) % 8;
        if (depth > best_depth) begin
          best_depth = depth;
          best = list[index] % 64;
        end
      end
    end
    return best;
  endfunction

  function automatic void restore_traffic();
    hit_gap_percent = 0;
    hit_gap_longest = 0;
    tri_ready_percent = 100;
  endfunction

  // Hit every listed triangle, leaving out one slot, and give the walks that the pass started
  task automatic pass_walks(input int entries [$], input int skip_slot, output int walks);
    int walks_before;
    int walks_after;
    read_counter(WALK_COUNT, walks_before);
    foreach (entries[index]) begin
      if (entries[index] / 64 != skip_slot) begin
        hit(entries[index] / 64, entries[index] % 64, 0, -1, 0);
      end
    end
    drain("memo pass");
    read_counter(WALK_COUNT, walks_after);
    walks = walks_after - walks_before;
  endtask

  // Repeat passes until one starts no walk, so that every listed vertex is valid in the memo
  task automatic settle_memo(input int entries [$], input string what);
    int walks;
    int passes;
    string counts;
    walks = 1;
    passes = 0;
    counts = "";
    for (int round = 0; round < 4 + unroll_guard && walks != 0; round++) begin
      pass_walks(entries, -1, walks);
      note($sformatf("%s: pass %0d started %0d walks", what, round, walks));
      counts = (round > 0) ? {counts, $sformatf(", %0d", walks)} : $sformatf("%0d", walks);
      passes++;
    end
    if (walks != 0) begin
      fail($sformatf("%s: four passes over warm triangles still started walks", what));
    end
    else begin
      note($sformatf("%s: settled after %0d passes over %0d triangles, walks per pass %s", what, passes,
                     entries.size(), counts));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained memo hits

  task automatic test_workload();
    int conflict_free [$];
    int mixed [$];
    int walks_before;
    int walks_after;
    int latency;
    int rate;
    int random_rate;

    load_set(BASE);
    good_triangles(0, 1'b1, conflict_free);
    note($sformatf("slot 0 holds %0d error-free triangles in distinct memo banks", conflict_free.size()));
    if (conflict_free.size() < 16) begin
      fail("too few conflict-free triangles for the workload");
      return;
    end

    // Warm the memo, then repeat passes until one needs no walk, because warm() can lose a walk write that
    // meets another on a memo bank
    warm(0);
    settle_memo(conflict_free, "slot 0 before phase 1");
    read_counter(WALK_COUNT, walks_after);

    // Measure conflict-free memo hits
    note("phase 1: 1200 conflict-free memo hits, tri_ready high");
    for (int number = 0; number < 1200; number++) begin
      hit(0, conflict_free[number % conflict_free.size()] % 64, TIMED | (1 << 1), -1, 0);
    end
    drain("conflict-free hits");
    read_counter(WALK_COUNT, walks_before);
    note($sformatf("phase 1: %0d triangles from cycle %0d to %0d, %0d walks, largest latency %0d",
                   phase_count[1], phase_first[1], phase_last[1], walks_before - walks_after,
                   phase_largest_latency[1]));
    if (walks_before != walks_after) begin
      fail($sformatf("phase 1 started %0d walks on a warm memo with no header since", walks_before - walks_after));
    end
    if (phase_count[1] != 1200 || phase_last[1] - phase_first[1] + 1 < 1000) begin
      fail("phase 1 did not run 1200 triangles over at least 1000 cycles");
    end

    // Repeat them while packets fill two other slots
    note("phase 2: 600 conflict-free memo hits while slots 5 and 9 fill");
    for (int number = 0; number < 600; number++) begin
      hit(0, conflict_free[number % conflict_free.size()] % 64, TIMED | (2 << 1), -1, 0);
    end
    cycles(40);
    fill(content_packet[BASE * 16 + 5]);
    fill(content_packet[REFILL * 16 + 9], 20);
    drain("conflict-free hits during fills");
    note($sformatf("phase 2: %0d triangles, largest latency %0d, slot 9 now holds its second cluster",
                   phase_count[2], phase_largest_latency[2]));
    if (phase_first[2] > slot_tlast_cycle[9]) begin
      fail("the fills did not overlap the hits of phase 2");
    end

    // Measure memo hits on random triangles of the random set
    load_set(RANDOM);
    for (int slot = 0; slot < slot_total; slot++) begin
      warm(slot);
      good_triangles(slot, 1'b0, mixed);
    end
    settle_memo(mixed, "random set before phase 3");
    read_counter(WALK_COUNT, walks_before);
    note($sformatf("phase 3: 1200 memo hits on random triangles of %0d in the random set", mixed.size()));
    for (int number = 0; number < 1200; number++) begin
      int entry;
      entry = mixed[random_below(mixed.size())];
      hit(entry / 64, entry % 64, 3 << 1, -1, 0);
    end
    drain("random memo hits");
    read_counter(WALK_COUNT, walks_after);
    note($sformatf("phase 3: %0d triangles from cycle %0d to %0d, %0d walks", phase_count[3], phase_first[3],
                   phase_last[3], walks_after - walks_before));
    if (walks_before != walks_after) begin
      fail($sformatf("phase 3 started %0d walks on a warm memo with no header since", walks_after - walks_before));
    end

    // A header clears the memo entries of its own slot only
    note("phase 4: refill slot 0, then hit the warm triangles of every other slot");
    settle_memo(mixed, "random set before the refill of slot 0");
    fill(content_packet[RANDOM * 16 + 0]);
    drain("refill of slot 0");
    pass_walks(mixed, 0, walks_after);
    note($sformatf("phase 4: the other slots started %0d walks after the header for slot 0", walks_after));
    if (walks_after != 0) begin
      fail($sformatf("phase 4: %0d walks on the warm triangles of slots 1 to 15 after a header for slot 0",
                     walks_after));
    end
    note("phase 4: warm slot 0 again, refill slot 1, then hit slot 0");
    begin
      int slot_0_entries [$];
      warm(0);
      foreach (mixed[index]) begin
        if (mixed[index] / 64 == 0) begin
          slot_0_entries.push_back(mixed[index]);
        end
      end
      settle_memo(slot_0_entries, "slot 0 before the refill of slot 1");
      fill(content_packet[RANDOM * 16 + 1]);
      drain("refill of slot 1");
      pass_walks(slot_0_entries, -1, walks_after);
    end
    note($sformatf("phase 4: slot 0 started %0d walks after the header for slot 1", walks_after));
    if (walks_after != 0) begin
      fail($sformatf("phase 4: %0d walks on the warm triangles of slot 0 after a header for slot 1", walks_after));
    end

    rate = rate_of(1);
    random_rate = rate_of(3);
    latency = (phase_largest_latency[1] > phase_largest_latency[2]) ? phase_largest_latency[1] :
              phase_largest_latency[2];
    if (rate < throughput_bar()) begin
      fail($sformatf("%0d triangles per 1000 cycles on conflict-free memo hits, below %0d for %0d lanes", rate,
                     throughput_bar(), lanes));
    end
    if (random_rate < PLANNED_RANDOM_RATE) begin
      note($sformatf("random memo hits give %0d triangles per 1000 cycles, below the planned %0d", random_rate,
                     PLANNED_RANDOM_RATE));
    end
    check_counters("end of workload");
    $display("FIGURE triangles_per_kilocycle %0d", rate);
    $display("FIGURE hit_latency_cycles %0d", latency);
    $display("FIGURE random_triangles_per_kilocycle %0d", random_rate);
  endtask

  // ---------------------------------------------------------------------------
  // Misses and walks

  task automatic strip_walks(input int slot);
    int triangles;
    int walks;
    int vertices;
    int groups;
    logic [63:0] seen;
    fill(content_packet[BASE * 16 + slot]);
    drain("refilling the strip");
    reg_write_word(WALK_COUNT, 32'h0);
    triangles = content_triangle_count(slot_content[slot]);
    seen = '0;
    for (int triangle = 0; triangle < triangles; triangle++) begin
      for (int corner = 0; corner < 3 + unroll_guard; corner++) begin
        seen[triangle_vertex(slot_content[slot], triangle, corner)] = 1'b1;
      end
      hit(slot, triangle, 6 << 1, -1, 0);
    end
    drain("strip");
    read_counter(WALK_COUNT, walks);
    vertices = $countones(seen);
    groups = 0;
    for (int group = 0; group < 8 + unroll_guard; group++) begin
      groups += (seen[8 * group +: 8] != 0) ? 1 : 0;
    end
    note($sformatf("strip in slot %0d: %0d triangles over %0d vertices in %0d groups started %0d walks", slot,
                   triangles, vertices, groups, walks));
    if (walks < groups) begin
      fail($sformatf("strip in slot %0d: %0d walks for %0d groups of a fresh cluster", slot, walks, groups));
    end
    if (walks >= triangles) begin
      fail($sformatf("strip in slot %0d: %0d walks for %0d triangles, so misses do not join running walks", slot,
                     walks, triangles));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Conflict-free memo hits among other traffic

  // Build a cluster of eight vertices that all decode to 1.0, with the triangles (0, 0, 0), (4, 0, 0),
  // (0, 4, 0) and (0, 0, 4). Vertices 0 and 4 both sit in memo bank 0, so its requests use that bank alone.
  function automatic int bank_zero_packet(int slot);
    int packet;
    int first;
    int content;
    logic [127:0] header;
    logic [127:0] row;
    if (packet_count >= MAX_PACKETS || scratch_next + 19 > BEAT_SPACE || built_count >= BUILT) begin
      fail("no room for another bank 0 packet");
      return -1;
    end
    packet = packet_count++;
    first = scratch_next;
    scratch_next += 19;
    content = CONTENTS + built_count;
    built_count++;
    header = '0;
    header[2:0] = 3'b101;
    header[6:3] = 4'(slot);
    header[12:7] = 6'd7;
    header[18:13] = 6'd3;
    header[23:19] = 5'd1;
    header[63:32] = 32'h3f80_0000;
    header[95:64] = 32'h3f80_0000;
    header[127:96] = 32'h3f80_0000;
    row = '0;
    row[23:18] = 6'd4;
    row[47:42] = 6'd4;
    row[71:66] = 6'd4;
    row[88:84] = 5'd4;
    row[93:89] = 5'd4;
    row[98:94] = 5'd4;
    beat_memory[first] = header;
    beat_memory[first + 1] = row;
    for (int beat = 2; beat < 19; beat++) begin
      beat_memory[first + beat] = '0;
    end
    packet_first[packet] = first;
    packet_beats[packet] = 19;
    packet_slot[packet] = slot;
    packet_cause[packet] = 0;
    packet_content[packet] = content;
    content_packet[content] = packet;
    built_expect[content - CONTENTS] = {1'b0, {9{32'h3f80_0000}}};
    built_vertices[content - CONTENTS] = 8;
    built_triangles[content - CONTENTS] = 4;
    return packet;
  endfunction

  int timed_last_bank = -1;

  // Queue a timed hit on slot 0. A timed hit right behind another starts in a bank other than the one that
  // the other ends in, because at two lanes those two requests are read in the same cycle.
  function automatic void timed_hit(ref int list [$], input int phase, input int gap = 0);
    int start;
    int triangle;
    start = random_below(list.size());
    triangle = list[start];
    for (int step = 0; step < list.size(); step++) begin
      triangle = list[(start + step) % list.size()];
      if (gap > 0 || timed_last_bank < 0 || triangle_vertex(slot_content[0], triangle, 0) % 4 != timed_last_bank) begin
        break;
      end
    end
    hit(0, triangle, TIMED | (phase << 1), -1, gap);
    timed_last_bank = triangle_vertex(slot_content[0], triangle, 2) % 4;
  endfunction

  function automatic void untimed_hit(int slot, int triangle, int gap = 0);
    hit(slot, triangle, 0, -1, gap);
    timed_last_bank = -1;
  endfunction

  // Time conflict-free memo hits of slot 0 in banks 1 to 3 while clusters in other slots walk, pile up on memo
  // bank 0 or fill the miss queue, none of which reads banks 1 to 3
  task automatic timed_among_traffic();
    int candidates [$];
    int timed [$];
    int others [8] = '{2, 4, 5, 6, 7, 8, 11, 13};
    int packets [8];

    good_triangles(0, 1'b1, candidates);
    foreach (candidates[index]) begin
      bit clear;
      clear = 1'b1;
      for (int corner = 0; corner < 3 + unroll_guard; corner++) begin
        clear &= (triangle_vertex(slot_content[0], candidates[index] % 64, corner) % 4) != 0;
      end
      if (clear) begin
        timed.push_back(candidates[index] % 64);
      end
    end
    note($sformatf("slot 0 holds %0d conflict-free triangles with no vertex in memo bank 0", timed.size()));
    if (timed.size() < 4) begin
      fail("too few triangles of slot 0 clear of memo bank 0");
      return;
    end
    settle_memo(timed, "timed triangles of slot 0");
    for (int index = 0; index < 8 + unroll_guard; index++) begin
      packets[index] = bank_zero_packet(others[index]);
    end

    // Error triangles on an idle block leave no later than memo hits
    fill(packets[0]);
    drain("a cluster of four triangles");
    for (int triangle = 4; triangle < 8 + unroll_guard; triangle++) begin
      hit(others[0], triangle, TIMED | (11 << 1), -1, 0);
      drain("an error triangle alone");
    end
    note($sformatf("phase 11: error triangles on an idle block took up to %0d edges, limit %0d",
                   phase_largest_latency[11], latency_limit()));

    // Triangles with one walked vertex complete one a cycle while memo hits stream past
    note("phase 12: timed memo hits while triangles with a walked vertex complete around them");
    for (int round = 0; round < 12 + unroll_guard; round++) begin
      int first;
      int slot_a;
      int slot_b;
      slot_a = others[(2 * round) % 8];
      slot_b = others[(2 * round + 1) % 8];
      fill(packets[(2 * round) % 8]);
      fill(packets[(2 * round + 1) % 8]);
      drain("fresh bank 0 clusters");
      warm(slot_a, 0, 0);
      warm(slot_b, 0, 0);
      first = round % 5;
      for (int number = 0; number < 48; number++) begin
        if (number >= first && number < first + 4) begin
          untimed_hit(slot_a, 1 + number % 3);
        end
        else if (number >= first + 5 && number < first + 9) begin
          untimed_hit(slot_b, 1 + number % 3);
        end
        else begin
          timed_hit(timed, 12);
        end
      end
      drain("timed hits among walks");
    end
    note($sformatf("phase 12: largest latency %0d edges, limit %0d", phase_largest_latency[12], latency_limit()));

    // Triangles late from their own bank conflicts complete beside timed ones
    note("phase 13: timed memo hits right behind hits whose three requests share memo bank 0");
    for (int index = 0; index < 8 + unroll_guard; index++) begin
      warm(others[index], 0, 0);
    end
    for (int round = 0; round < 24 + unroll_guard; round++) begin
      for (int number = 0; number < round % 3 + unroll_guard; number++) begin
        timed_hit(timed, 13);
      end
      untimed_hit(others[round % 8], 0);
      timed_hit(timed, 13, (round / 3) % 3);
      for (int number = 0; number < 6 + unroll_guard; number++) begin
        timed_hit(timed, 13);
      end
      drain("timed hits behind bank 0 conflicts");
    end
    note($sformatf("phase 13: largest latency %0d edges, limit %0d", phase_largest_latency[13], latency_limit()));

    // Misses of eight fresh clusters fill the miss queue
    note("phase 14: timed memo hits among misses of eight fresh clusters");
    for (int round = 0; round < 4 + unroll_guard; round++) begin
      for (int index = 0; index < 8 + unroll_guard; index++) begin
        fill(packets[index]);
      end
      drain("fresh bank 0 clusters");
      for (int index = 0; index < 8 + unroll_guard; index++) begin
        untimed_hit(others[(index + round) % 8], 0);
        for (int number = 0; number < round % 3 + unroll_guard; number++) begin
          timed_hit(timed, 14);
        end
      end
      for (int number = 0; number < 30; number++) begin
        timed_hit(timed, 14);
      end
      drain("timed hits among misses");
    end
    note($sformatf("phase 14: largest latency %0d edges, limit %0d", phase_largest_latency[14], latency_limit()));

    // Memo hits pile up in the queues of memo bank 0
    note("phase 15: timed memo hits while hits on other clusters pile up in memo bank 0");
    for (int index = 0; index < 8 + unroll_guard; index++) begin
      warm(others[index], 0, 0);
    end
    for (int round = 0; round < 4 + unroll_guard; round++) begin
      for (int index = 0; index < 12 + unroll_guard; index++) begin
        untimed_hit(others[index % 8], 0);
        if (index % (round + 1) == 0) begin
          timed_hit(timed, 15);
        end
      end
      for (int number = 0; number < 30; number++) begin
        timed_hit(timed, 15);
      end
      drain("timed hits beside a crowded bank");
    end
    note($sformatf("phase 15: largest latency %0d edges, limit %0d", phase_largest_latency[15], latency_limit()));
  endtask

  task automatic test_miss();
    int conflict_free [$];
    int cold_slots [6] = '{15, 9, 4, 12, 8, 6};

    load_set(BASE);
    good_triangles(0, 1'b1, conflict_free);
    warm(0);

    // Settle slot 0 before the timed hits, because warm() can lose a walk write that meets another on a memo
    // bank. No header for slot 0 follows, so every timed hit below stays a memo hit.
    settle_memo(conflict_free, "conflict-free triangles of slot 0");

    // Send a miss, then conflict-free memo hits behind it
    note("six misses, each followed by 24 conflict-free memo hits");
    for (int round = 0; round < 6 + unroll_guard; round++) begin
      int triangle;
      triangle = deep_triangle(cold_slots[round]);
      note($sformatf("miss: tag %04h slot %0d triangle %0d, vertices %0d %0d %0d", next_tag, cold_slots[round],
                     triangle, triangle_vertex(slot_content[cold_slots[round]], triangle, 0),
                     triangle_vertex(slot_content[cold_slots[round]], triangle, 1),
                     triangle_vertex(slot_content[cold_slots[round]], triangle, 2)));
      hit(cold_slots[round], triangle, 4 << 1, -1, 0);
      for (int number = 0; number < 24 + unroll_guard; number++) begin
        hit(0, conflict_free[random_below(conflict_free.size())] % 64, TIMED | (5 << 1), -1, 0);
      end
      drain("a miss and the hits behind it");
    end
    note($sformatf("misses took up to %0d cycles, the hits behind them up to %0d, %0d triangles overtook",
                   phase_largest_latency[4], phase_largest_latency[5], reordered));
    if (reordered == 0) begin
      fail("no memo hit overtook the miss ahead of it");
    end

    // Walk cold clusters at full rate
    note("every triangle of slots 3, 10 and 14 at full rate on a cold memo, then again");
    for (int pass = 0; pass < 2 + unroll_guard; pass++) begin
      for (int triangle = 0; triangle < triangle_total; triangle++) begin
        hit(3, triangle, 0, -1, 0);
        hit(10, 63 - triangle, 0, -1, 0);
        hit(14, triangle, 0, -1, 0);
      end
      drain("cold clusters");
    end

    // Finish walks while memo hits crowd the banks, so that results must wait for a bank without a read
    begin
      int crowded [4][$];
      int cold [2] = '{3, 14};
      int candidates [6] = '{12, 8, 9, 15, 7, 2};
      int warm_slot;
      warm_slot = -1;
      for (int trial = 0; trial < 2 * $size(candidates) + unroll_guard && warm_slot < 0; trial++) begin
        int index;
        int least;
        int content;
        bit complete;
        index = trial % $size(candidates);
        least = (trial < $size(candidates)) ? 3 : 2;
        content = slot_content[candidates[index]];
        for (int bank = 0; bank < 4 + unroll_guard; bank++) begin
          crowded[bank].delete();
        end
        for (int triangle = 0; triangle < content_triangle_count(content); triangle++) begin
          int count [4];
          if (content_expect(content, triangle)[288]) begin
            continue;
          end
          count = '{0, 0, 0, 0};
          for (int corner = 0; corner < 3 + unroll_guard; corner++) begin
            count[triangle_vertex(content, triangle, corner) % 4]++;
          end
          for (int bank = 0; bank < 4 + unroll_guard; bank++) begin
            if (count[bank] >= least) begin
              crowded[bank].push_back(triangle);
            end
          end
        end
        note($sformatf("slot %0d: %0d, %0d, %0d and %0d triangles with %0d vertices in memo banks 0 to 3",
                       candidates[index], crowded[0].size(), crowded[1].size(), crowded[2].size(), crowded[3].size(),
                       least));
        complete = 1'b1;
        for (int bank = 0; bank < 4 + unroll_guard; bank++) begin
          complete &= crowded[bank].size() > 0;
        end
        if (complete) begin
          warm_slot = candidates[index];
        end
      end
      if (warm_slot < 0) begin
        fail("no base slot has triangles with two vertices in one memo bank for every bank");
        return;
      end
      note($sformatf("walks of fresh slots 3 and 14 ending among memo hits on slot %0d that crowd one bank at a time",
                     warm_slot));
      warm(warm_slot);
      for (int round = 0; round < 8 + unroll_guard; round++) begin
        int pile;
        pile = 4 + round % 4;
        fill(content_packet[BASE * 16 + cold[0]]);
        fill(content_packet[BASE * 16 + cold[1]]);
        drain("fresh slots 3 and 14");
        // Start a walk, pile requests on one bank, then on the next, then on the other two, so that all four
        // banks read at once while the walk's result waits
        for (int number = 0; number < 40; number++) begin
          int bank;
          bank = (number + round) % 4;
          hit(cold[number % 2], (number * 5 + round) % 64, 0, -1, 0);
          for (int count = 0; count < pile + unroll_guard; count++) begin
            hit(warm_slot, crowded[bank][random_below(crowded[bank].size())], 0, -1, 0);
          end
          for (int count = 0; count < pile / 2 + unroll_guard; count++) begin
            hit(warm_slot, crowded[(bank + 1) % 4][random_below(crowded[(bank + 1) % 4].size())], 0, -1, 0);
          end
          for (int count = 0; count < 4 + unroll_guard; count++) begin
            int other;
            other = (bank + 2 + count % 2) % 4;
            hit(warm_slot, crowded[other][random_below(crowded[other].size())], 0, -1, 0);
          end
        end
        drain("walks among crowded memo hits");
      end
    end

    // Count walks on strips of fresh clusters
    strip_walks(1);
    strip_walks(10);

    // Conflict-free memo hits keep their latency whatever else runs
    timed_among_traffic();
    check_counters("end of the miss run");
  endtask

  // ---------------------------------------------------------------------------
  // Refill races

  task automatic test_refill();
    load_set(BASE);

    // Hit slot 2 before, during and right after its refill
    warm(2);
    note("slot 2: hits before, during and right after its refill");
    hits_during_fill = 0;
    first_hit_after_fill.delete();
    for (int number = 0; number < 300; number++) begin
      hit(2, random_below(64), 0, -1, random_below(2));
    end
    cycles(20);
    fill(content_packet[REFILL * 16 + 2], 20);
    drain("hits around the refill of slot 2");
    if (hits_during_fill == 0 || first_hit_after_fill.size() == 0) begin
      fail($sformatf("slot 2: %0d hits during the fill, %0d after it", hits_during_fill,
                     first_hit_after_fill.size()));
    end
    else begin
      note($sformatf("slot 2: %0d hits answered with an error during the fill, the first hit after it %0d cycles after fill_tlast",
                     hits_during_fill, first_hit_after_fill[0]));
    end
    for (int triangle = 0; triangle < triangle_total; triangle++) begin
      hit(2, triangle, 0, -1, 0);
    end
    drain("slot 2 after its refill");

    // Send the header of slot 5 while its hits wait behind tri_ready low
    warm(5);
    note("slot 5: refill header while its hits wait with tri_ready low");
    tri_ready_percent = 0;
    for (int triangle = 0; triangle < 12 + unroll_guard; triangle++) begin
      hit(5, triangle, 0, -1, 0);
    end
    for (int waited = 0; waited < 200 && !hit_driver_idle(); waited++) begin
      @(posedge clk);
    end
    in_flight_at_header = 0;
    fill(content_packet[REFILL * 16 + 5]);
    cycles(120);
    tri_ready_percent = 100;
    drain("hits in flight at the header of slot 5");
    note($sformatf("slot 5: %0d hits were in flight when the header transferred", in_flight_at_header));
    if (in_flight_at_header == 0) begin
      fail("no hit of slot 5 was in flight when its header transferred");
    end
    for (int triangle = 0; triangle < triangle_total; triangle++) begin
      hit(5, triangle, 0, -1, 0);
    end
    drain("slot 5 after its refill");

    // Refill slot 9 behind misses in flight, then read every triangle
    note("slot 9: refill behind misses in flight, then every triangle of the new cluster");
    for (int triangle = 0; triangle < 20 + unroll_guard; triangle++) begin
      hit(9, triangle, 0, -1, 0);
    end
    fill(content_packet[REFILL * 16 + 9]);
    for (int number = 0; number < 40 + unroll_guard; number++) begin
      hit(9, random_below(64), 0, -1, 1);
    end
    drain("misses in flight at the refill of slot 9");
    for (int triangle = 0; triangle < triangle_total; triangle++) begin
      hit(9, triangle, 0, -1, 0);
    end
    drain("slot 9 after its refill");

    // Refill a warm slot and read the same triangles
    note("slot 12: warm memo, slow refill under hits, then every triangle");
    warm(12);
    hit_gap_percent = 30;
    hit_gap_longest = 2;
    for (int number = 0; number < 150; number++) begin
      hit(12, random_below(64));
    end
    fill(content_packet[REFILL * 16 + 12], 40);
    drain("hits around the refill of slot 12");
    restore_traffic();
    for (int triangle = 0; triangle < triangle_total; triangle++) begin
      hit(12, triangle, 0, -1, 0);
    end
    drain("slot 12 after its refill");

    // Refill slot 3 again and again while walks of the old cluster run
    note("slot 3: three rounds of a refill with a cold memo, walks of that cluster, and a refill under them");
    begin
      int packets [2];
      packets[0] = content_packet[BASE * 16 + 3];
      packets[1] = content_packet[RANDOM * 16 + 3];
      for (int round = 0; round < 3 + unroll_guard; round++) begin
        int list [$];
        int walks_before;
        int walks_after;

        // Load the other cluster, which leaves the memo of the slot cold
        fill(packets[1]);
        drain($sformatf("slot 3 round %0d, first refill", round));
        read_counter(WALK_COUNT, walks_before);

        // Start walks, deepest vertices first, and send the next header at a later point in every round
        good_triangles(3, 1'b0, list);
        list.shuffle();
        hit(3, deep_triangle(3), 0, -1, 0);
        for (int index = 0; index < 16 + unroll_guard && index < list.size(); index++) begin
          hit(3, list[index] % 64, 0, -1, 0);
        end
        cycles(4 + 5 * round);
        in_flight_at_header = 0;
        fill(packets[0]);
        for (int number = 0; number < 20 + unroll_guard; number++) begin
          hit(3, random_below(64), 0, -1, random_below(2));
        end
        drain($sformatf("slot 3 round %0d, walks in flight at the second refill", round));
        read_counter(WALK_COUNT, walks_after);
        note($sformatf("slot 3 round %0d: %0d hits in flight at the header, %0d walks started", round,
                       in_flight_at_header, walks_after - walks_before));
        if (in_flight_at_header == 0) begin
          fail($sformatf("slot 3 round %0d: no hit was in flight when the header transferred", round));
        end

        // Read every triangle twice, through walks and then through the memo
        for (int pass = 0; pass < 2 + unroll_guard; pass++) begin
          for (int triangle = 0; triangle < triangle_total; triangle++) begin
            hit(3, triangle, 0, -1, 0);
          end
          drain($sformatf("slot 3 round %0d, pass %0d over the new cluster", round, pass));
        end
      end
    end

    // Keep walk writes of slot 3 waiting in memo bank 0 behind a stream of bank 0 reads from slot 13, and send
    // the next header of slot 3 once its last triangle has left
    note("slot 3: refill while its walk writes wait behind bank 0 reads of slot 13");
    begin
      int packets [2];
      packets[0] = content_packet[BASE * 16 + 3];
      packets[1] = content_packet[RANDOM * 16 + 3];
      fill(bank_zero_packet(13));
      drain("bank 0 cluster in slot 13");
      warm(13, 0, 0);
      for (int round = 0; round < 3 + unroll_guard; round++) begin
        int list [$];
        int waited;
        int slot_left;
        fill(packets[1]);
        drain($sformatf("slot 3 write round %0d, first refill", round));

        // Queue the walks of slot 3 among bank 0 hits, then a long run of bank 0 hits alone
        good_triangles(3, 1'b0, list);
        list.shuffle();
        for (int index = 0; index < 12 + unroll_guard && index < list.size(); index++) begin
          hit(3, list[index] % 64, 0, -1, 0);
          hit(13, 0, 0, -1, 0);
        end
        for (int number = 0; number < 160; number++) begin
          hit(13, 0, 0, -1, 0);
        end

        // Wait until every hit of slot 3 has its triangle
        slot_left = 1;
        for (waited = 0; waited < 2000 && slot_left != 0; waited++) begin
          @(posedge clk);
          slot_left = 0;
          foreach (hit_queue[index]) begin
            slot_left += (hit_queue[index].slot == 3) ? 1 : 0;
          end
          foreach (outstanding[index]) begin
            slot_left += (outstanding[index].slot == 3) ? 1 : 0;
          end
        end
        if (slot_left != 0) begin
          fail($sformatf("slot 3 write round %0d: %0d hits of slot 3 still open after %0d cycles", round, slot_left,
                         waited));
        end
        cycles(round);
        fill(packets[0]);
        drain($sformatf("slot 3 write round %0d, refill behind bank 0 reads", round));
        note($sformatf("slot 3 write round %0d: header sent %0d cycles after the hits started", round, waited + round));

        // Read every triangle twice, through walks and then through the memo
        for (int pass = 0; pass < 2 + unroll_guard; pass++) begin
          for (int triangle = 0; triangle < triangle_total; triangle++) begin
            hit(3, triangle, 0, -1, 0);
          end
          drain($sformatf("slot 3 write round %0d, pass %0d over the new cluster", round, pass));
        end
      end
      fill(content_packet[BASE * 16 + 13]);
      drain("slot 13 back to its first cluster");
    end

    // Return slots to their first clusters
    note("slots 2, 9 and 12 back to their first clusters");
    warm(9);
    fill(content_packet[BASE * 16 + 2]);
    fill(content_packet[BASE * 16 + 9]);
    fill(content_packet[BASE * 16 + 12]);
    drain("third generation");
    for (int pass = 0; pass < 2 + unroll_guard; pass++) begin
      for (int triangle = 0; triangle < triangle_total; triangle++) begin
        hit(2, triangle, 0, -1, 0);
        hit(9, triangle, 0, -1, 0);
        hit(12, triangle, 0, -1, 0);
      end
      drain("third generation hits");
    end
    compare_slots(BASE, 16'hffdf);
    check_counters("end of the refill run");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset

  task automatic core_reset_start();
    hit_drop = 1'b1;
    fill_drop = 1'b1;
    rst_n = 1'b0;
  endtask

  task automatic core_traffic(input int count);
    hit_gap_percent = 30;
    hit_gap_longest = 2;
    for (int number = 0; number < count; number++) begin
      hit(random_below(16), random_below(64));
    end
    restore_traffic();
  endtask

  // An acknowledge seen at the port once the bridge must see the reset carries a value read after it
  task automatic check_read_across_reset(input string what, input logic [31:0] value, input bit done,
                                         input real reset_ns, input int earlier);
    bit late;
    late = reg_ack_seen_ns >= reset_ns + 4.0 * CORE_RESET_CFG_EDGES;
    if (!done) begin
      fail($sformatf("the HIT_COUNT read across %s was not completed", what));
    end
    else if (int'(value) > count_hits && (late || int'(value) > earlier + 8)) begin
      fail($sformatf("HIT_COUNT read across %s gave %0d, acknowledged %0.1f ns after the reset began; %0d hits since the reset, %0d before it",
                     what, value, reg_ack_seen_ns - reset_ns, count_hits, earlier));
    end
    else begin
      note($sformatf("HIT_COUNT read across %s gave %0d, acknowledged %0.1f ns after the reset began (%0d hits before it)",
                     what, value, reg_ack_seen_ns - reset_ns, earlier));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit done;
    int earlier;
    real reset_ns;

    load_set(BASE);
    warm(0, 0, 15);

    // Reset with hits, a fill and a read in flight, and the ports held valid through it
    note("core reset 1: hits, a fill and a HIT_COUNT read in flight, hit and fill ports held valid");
    core_traffic(400);
    fill(packet_for_slot(BASE * 16 + 7, 7), 30);
    cycles(120);
    earlier = count_hits;
    fork
      reg_access(1'b0, HIT_COUNT, '0, value, done);
    join_none
    wait (reg_req === 1'b1);
    #3.1;
    core_reset_start();
    reset_ns = $realtime;
    earlier = count_hits;
    cycles(3);
    hit(0, 1, 0, -1, 0);
    fill(content_packet[BASE * 16 + 3]);
    #37.3;
    rst_n = 1'b1;
    wait (!reg_busy);
    check_read_across_reset("core reset 1", value, done, reset_ns, earlier);
    drain("after core reset 1");
    expect_register(STATUS, 32'(valid_slots()), "STATUS after core reset 1");

    // Hit every slot that was valid before the reset
    note("every slot after core reset 1: errors except slot 3, filled after it");
    for (int slot = 0; slot < slot_total; slot++) begin
      hit(slot, 0, 0, -1, 0);
      hit(slot, 5, 0, -1, 0);
    end
    drain("hits after core reset 1");
    check_counters("after core reset 1");

    // Reset with a write in flight, then a hit and a packet in the first cycle after it
    note("core reset 2: a SCRATCH write in flight, a hit and a packet presented in the first cycle after it");
    fill(content_packet[BASE * 16 + 1]);
    fill(content_packet[BASE * 16 + 2]);
    drain("refilling slots 1 and 2");
    reg_write_word(SCRATCH, 32'h1111_2222);
    core_traffic(200);
    cycles(60);
    fork
      reg_access(1'b1, SCRATCH, 32'h3c3c_5a5a, value, done);
    join_none
    wait (reg_req === 1'b1);
    #2.2;
    core_reset_start();
    #40.0;
    rst_n = 1'b1;
    hit(1, 0, 0, -1, 0);
    fill(content_packet[BASE * 16 + 4]);
    wait (!reg_busy);
    if (!done) begin
      fail("the SCRATCH write across core reset 2 was not completed");
    end
    expect_register(SCRATCH, 32'h3c3c_5a5a, "SCRATCH written across core reset 2");
    drain("after core reset 2");
    expect_register(STATUS, 32'(valid_slots()), "STATUS after core reset 2");
    for (int triangle = 0; triangle < triangle_total; triangle++) begin
      hit(4, triangle, 0, -1, 0);
      hit(1, triangle, 0, -1, 0);
    end
    drain("hits after core reset 2");

    // Reset with no access in flight, then a read in the first cfg_clk cycle after it
    note("core reset 3: a read of ID in the first cfg_clk cycle after it");
    core_traffic(150);
    cycles(50);
    core_reset_start();
    #40.0;
    rst_n = 1'b1;
    hit(4, 0, 0, -1, 0);
    reg_read(ID, value);
    if (value[31:8] !== 24'h435601) begin
      fail($sformatf("ID read in the first cycle after core reset 3 gave %08h", value));
    end
    drain("after core reset 3");

    // Reset late in a read, when the core may already have answered it
    note("core reset 4: late in a HIT_COUNT read");
    load_set(BASE, 1'b0);
    core_traffic(300);
    cycles(80);
    earlier = count_hits;
    fork
      reg_access(1'b0, HIT_COUNT, '0, value, done);
    join_none
    wait (reg_req === 1'b1);
    #9.7;
    core_reset_start();
    reset_ns = $realtime;
    earlier = count_hits;
    #40.0;
    rst_n = 1'b1;
    wait (!reg_busy);
    check_read_across_reset("core reset 4", value, done, reset_ns, earlier);

    // Repeat earlier and later in the handshake
    note("core reset 5: early in a HIT_COUNT read");
    core_traffic(200);
    cycles(60);
    fork
      reg_access(1'b0, HIT_COUNT, '0, value, done);
    join_none
    wait (reg_req === 1'b1);
    #6.1;
    core_reset_start();
    reset_ns = $realtime;
    earlier = count_hits;
    #40.0;
    rst_n = 1'b1;
    wait (!reg_busy);
    check_read_across_reset("core reset 5", value, done, reset_ns, earlier);

    note("core reset 6: later still in a HIT_COUNT read");
    core_traffic(200);
    cycles(60);
    fork
      reg_access(1'b0, HIT_COUNT, '0, value, done);
    join_none
    wait (reg_req === 1'b1);
    #14.3;
    core_reset_start();
    reset_ns = $realtime;
    earlier = count_hits;
    #40.0;
    rst_n = 1'b1;
    wait (!reg_busy);
    check_read_across_reset("core reset 6", value, done, reset_ns, earlier);
    reg_write_word(SCRATCH, 32'h0f0f_0f0f);
    expect_register(SCRATCH, 32'h0f0f_0f0f, "SCRATCH after core reset 4");
    drain("after core reset 4");
    check_counters("end of the core reset run");
  endtask

  // ---------------------------------------------------------------------------
  // Configuration reset

  task automatic cfg_reset_after(input int edges, input real offset_ns);
    wait (reg_req === 1'b1);
    repeat (edges) @(posedge cfg_clk);
    #(offset_ns);
    cfg_rst_n = 1'b0;
    #40.0;
    wait (!reg_busy);
    cfg_rst_n = 1'b1;
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] written;
    bit done;
    int offsets [5] = '{0, 1, 2, 4, 7};

    load_set(BASE);
    note("core traffic runs through every configuration reset");
    hit_gap_percent = 40;
    hit_gap_longest = 3;
    tri_ready_percent = 80;
    for (int number = 0; number < 2500; number++) begin
      hit(random_below(16), random_below(64));
    end
    reg_write_word(SCRATCH, 32'ha0a0_0000);
    held = 32'ha0a0_0000;

    for (int round = 0; round < 5 + unroll_guard; round++) begin
      // Cut a SCRATCH write, then read in the first cycle after the reset
      written = 32'hb0b0_0000 + 32'(round);
      note($sformatf("configuration reset %0d cycles into a SCRATCH write", offsets[round]));
      fork
        reg_access(1'b1, SCRATCH, written, value, done);
      join_none
      cfg_reset_after(offsets[round], 0.9);
      reg_read(SCRATCH, value);
      if (value !== held && value !== written) begin
        fail($sformatf("SCRATCH reads %08h after a write of %08h cut by a reset, held %08h", value, written, held));
      end
      if (done && value !== written) begin
        fail($sformatf("SCRATCH reads %08h after an acknowledged write of %08h", value, written));
      end
      note($sformatf("SCRATCH reads %08h (write %s)", value, (value === written) ? "took effect" : "dropped"));
      held = value;
      expect_register(SCRATCH, held, "SCRATCH read again");
      expect_register(FILL_COUNT, 32'd16, "FILL_COUNT after a configuration reset");
      expect_register(FILL_ERROR, 32'h0, "FILL_ERROR after a configuration reset");

      // Cut a read, then write in the first cycle after the reset
      note($sformatf("configuration reset %0d cycles into a FILL_COUNT read", offsets[4 - round]));
      fork
        reg_access(1'b0, FILL_COUNT, '0, value, done);
      join_none
      cfg_reset_after(offsets[4 - round], 1.3);
      if (done && value !== 32'd16) begin
        fail($sformatf("FILL_COUNT read before a configuration reset gave %08h", value));
      end
      written = 32'hc0c0_0000 + 32'(round);
      reg_write_word(SCRATCH, written);
      held = written;
      expect_register(SCRATCH, held, "SCRATCH written in the first cycle after a configuration reset");
    end

    // Cut a counter clear: only its own counter may change
    note("configuration reset during a FILL_COUNT clear");
    fork
      reg_access(1'b1, FILL_COUNT, 32'h0, value, done);
    join_none
    cfg_reset_after(2, 0.5);
    reg_read(FILL_COUNT, value);
    if (value !== 32'd16 && value !== 32'd0) begin
      fail($sformatf("FILL_COUNT reads %08h after a clear cut by a reset", value));
    end
    expect_register(SCRATCH, held, "SCRATCH after a cut counter clear");
    expect_register(FILL_ERROR_COUNT, 32'h0, "FILL_ERROR_COUNT after a cut counter clear");
    if (hit_driver_idle()) begin
      fail("the core traffic ended before the last configuration reset");
    end
    drain("core traffic", 20000);
    restore_traffic();
    if (cfg_releases_judged < 12) begin
      fail($sformatf("only %0d of 12 configuration reset releases were followed by an acknowledge", cfg_releases_judged));
    end
    check_counters("end of the configuration reset run", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Back-pressure

  // Starve a walked triangle: the port advances only in the cycles in which a stream of conflict-free memo
  // hits completes on time, so only the intake's stop for aged triangles lets it out. Count the edges at
  // which the port advanced from its hit to its transfer: its walk takes well under 50 here, and the
  // assembly buffer picks it within 29 more.
  task automatic aged_behind_on_time();
    int conflict_free [$];
    int cold_slot;
    int largest;
    good_triangles(0, 1'b1, conflict_free);
    cold_slot = 9;
    largest = 0;
    for (int round = 0; round < 4 + unroll_guard; round++) begin
      int advancing;
      fill(content_packet[BASE * 16 + cold_slot]);
      drain("a fresh slot for the starved triangle");
      clear_phases();
      tri_ready_starve = 300;
      for (int number = 0; number < 130; number++) begin
        if (number == 12 + 4 * round) begin
          hit(cold_slot, deep_triangle(cold_slot), 15 << 1, -1, 0);
        end
        else begin
          hit(0, conflict_free[random_below(conflict_free.size())] % 64, PROMPT_PHASE << 1, -1, 0);
        end
      end
      wait (phase_count[15] > 0);
      advancing = int'(phase_transfer_cycle[15] - phase_hit_cycle[15]) -
                  held_edges(phase_hit_cycle[15], phase_transfer_cycle[15]);
      if (advancing > largest) begin
        largest = advancing;
      end
      if (advancing > STARVE_LIMIT) begin
        fail($sformatf("a walked triangle left after %0d edges at which the port advanced, over %0d", advancing,
                       STARVE_LIMIT));
      end
      drain("a walked triangle starved at the port");
    end
    note($sformatf("starved walked triangles left within %0d edges at which the port advanced", largest));
  endtask

  task automatic error_behind_held_port();
    int conflict_free [$];
    int invalid_slot;
    int cold_slot;
    int largest_excess;
    bit scripts [2][$];
    scripts[0] = '{1'b0, 1'b1, 1'b0};
    scripts[1] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    good_triangles(0, 1'b1, conflict_free);
    warm(0);
    settle_memo(conflict_free, "conflict-free triangles of slot 0");
    invalid_slot = 13;
    cold_slot = 9;
    fill(retarget(first_with_cause(1), invalid_slot));
    drain("an invalid slot for error triangles");
    largest_excess = -100;
    for (int script = 0; script < 2 + unroll_guard; script++) begin
      for (int gap = 4; gap < 24; gap++) begin
        int older;
        int held;
        int bound;
        longint pick_edge;
        fill(content_packet[BASE * 16 + cold_slot]);
        drain("a fresh slot for the miss");
        clear_phases();
        tri_ready_script = scripts[script];
        tri_ready_step = 0;
        tri_ready_scripted = 1'b1;
        hit(cold_slot, deep_triangle(cold_slot), 10 << 1, -1, 0);
        hit(0, conflict_free[gap % conflict_free.size()] % 64, 11 << 1, -1, gap);
        hit(invalid_slot, gap, 12 << 1, -1, 0);
        drain("an error triangle behind a held port");
        tri_ready_scripted = 1'b0;

        // Count the older triangles that may have been picked at or after the error triangle's own pick
        pick_edge = phase_hit_cycle[12] + 4;
        older = 0;
        for (int phase = 10; phase <= 11 + unroll_guard; phase++) begin
          if (phase_transfer_cycle[phase] < phase_transfer_cycle[12] &&
              phase_transfer_cycle[phase] >= pick_edge + 3 + held_edges(pick_edge, phase_transfer_cycle[phase])) begin
            older++;
          end
        end
        held = held_edges(phase_hit_cycle[12], phase_transfer_cycle[12]);
        bound = 8 + held + older;
        if (phase_largest_latency[12] - bound > largest_excess) begin
          largest_excess = phase_largest_latency[12] - bound;
        end
        if (phase_largest_latency[12] > bound) begin
          fail($sformatf("error triangle took %0d edges with %0d held edges and %0d older triangles picked after it could be, over %0d (script %0d, gap %0d)",
                         phase_largest_latency[12], held, older, bound, script, gap));
        end
      end
    end
    note($sformatf("error triangles behind a held port came within %0d edges of their bound", -largest_excess));
    fill(content_packet[BASE * 16 + invalid_slot]);
    drain("slot 13 back to its cluster");
  endtask

  task automatic test_backpressure();
    load_set(BASE);

    note("tri_ready at 50 percent, gaps between hits and beats, three slots refilled");
    tri_ready_percent = 50;
    hit_gap_percent = 30;
    hit_gap_longest = 3;
    for (int number = 0; number < 700; number++) begin
      hit(random_below(16), random_below(64));
    end
    fill(content_packet[REFILL * 16 + 2], 30);
    fill(content_packet[REFILL * 16 + 12], 30);
    fill(content_packet[ERRORS * 16 + 7], 30);
    drain("hits under random back-pressure");

    note("tri_ready low for 40 cycles at a time under back-to-back hits");
    hit_gap_percent = 0;
    for (int number = 0; number < 400; number++) begin
      hit(random_below(16), random_below(64));
    end
    repeat (8 + unroll_guard) begin
      tri_ready_percent = 0;
      cycles(40);
      tri_ready_percent = 100;
      cycles(12);
    end
    drain("hits behind long stalls");

    // Hold the port while an error triangle sits in the dequantizer input registers behind two others. An
    // error triangle takes 8 edges on an idle block, each edge with a triangle waiting at the port adds one,
    // and an older triangle that may have been picked at or after the error triangle's pick adds one more.
    note("an error triangle behind a miss and a memo hit, with the port held around it");
    error_behind_held_port();

    note("a walked triangle while the port advances only for on-time memo hits");
    aged_behind_on_time();

    note("tri_ready at 10 percent");
    tri_ready_percent = 10;
    for (int number = 0; number < 200; number++) begin
      hit(random_below(16), random_below(64));
    end
    drain("hits under heavy back-pressure", 20000);
    restore_traffic();
    check_counters("end of the back-pressure run");
  endtask

  // ---------------------------------------------------------------------------
  // Malformed packets and error responses

  function automatic int first_with_cause(int cause);
    for (int number = 0; number < set_packet_count[MALFORMED]; number++) begin
      if (packet_cause[set_first_packet[MALFORMED] + number] == cause) begin
        return set_first_packet[MALFORMED] + number;
      end
    end
    fail($sformatf("the malformed set has no packet of cause %0d", cause));
    return set_first_packet[MALFORMED];
  endfunction

  task automatic test_malformed();
    logic [31:0] status;
    int decoy;
    int causes [6];

    note("a hit to every slot before any fill");
    for (int slot = 0; slot < slot_total; slot++) begin
      hit(slot, random_below(64), 0, -1, 0);
    end
    drain("hits before any fill");

    load_set(BASE, 1'b0);
    load_set(REFILL, 1'b0);
    load_set(ERRORS, 1'b0);
    load_set(LIMITS);
    clear_counters();

    // Send each packet with hits to its slot during the fill
    for (int cause = 0; cause < 6 + unroll_guard; cause++) begin
      causes[cause] = 0;
    end
    for (int number = 0; number < set_packet_count[MALFORMED]; number++) begin
      int packet;
      int cause;
      packet = set_first_packet[MALFORMED] + number;
      cause = packet_cause[packet];
      causes[cause]++;
      note($sformatf("malformed set packet %0d: slot %0d, %0d beats, cause %0d", number, packet_slot[packet],
                     packet_beats[packet], cause));
      reg_write_word(FILL_ERROR, 32'h0);
      fill_error_cause = 0;
      hit_gap_percent = 50;
      hit_gap_longest = 2;
      for (int count = 0; count < 12 + unroll_guard; count++) begin
        hit(packet_slot[packet], random_below(64));
      end
      restore_traffic();
      fill(packet, 10);
      drain("malformed packet");
      expect_register(FILL_ERROR, (cause != 0) ? (32'h100 | 32'(cause)) : 32'h0,
                      $sformatf("FILL_ERROR after malformed set packet %0d", number));
      reg_read(STATUS, status);
      if (status[15:0] !== valid_slots() || status[16] !== (cause != 0) || status[17] !== 1'b0) begin
        fail($sformatf("STATUS %08h after malformed set packet %0d, expected slots %04h and error %0b", status,
                       number, valid_slots(), cause != 0));
      end
      for (int triangle = 0; triangle < 4 + unroll_guard; triangle++) begin
        hit(packet_slot[packet], triangle, 0, -1, 0);
      end
      drain("hits after a malformed packet");
    end
    for (int cause = 1; cause <= 5 + unroll_guard; cause++) begin
      if (causes[cause] == 0) begin
        fail($sformatf("no packet of cause %0d in the malformed set", cause));
      end
    end
    compare_slots(MALFORMED);

    // Keep the first cause until a clear
    note("a width error and then a corner error: FILL_ERROR keeps the first");
    reg_write_word(FILL_ERROR, 32'h0);
    fill_error_cause = 0;
    fill(first_with_cause(3));
    fill(first_with_cause(2));
    drain("two failing packets");
    expect_register(FILL_ERROR, 32'h103, "FILL_ERROR after causes 3 and 2");
    reg_write_word(FILL_ERROR, 32'h5a5a_5a5a);
    fill_error_cause = 0;
    expect_register(FILL_ERROR, 32'h0, "FILL_ERROR after a clear");
    reg_read(STATUS, status);
    if (status[16] !== 1'b0) begin
      fail("STATUS keeps the fill error after FILL_ERROR was cleared");
    end

    // Drop the rest of a failing packet even where it looks like a header
    note("a format error whose dropped stream beats hold a header for slot 15");
    decoy = copy_packet(content_packet[BASE * 16 + 8], packet_beats[content_packet[BASE * 16 + 8]]);
    beat_memory[packet_first[decoy]][2:0] = 3'b100;
    beat_memory[packet_first[decoy] + 17] = beat_memory[packet_first[content_packet[BASE * 16 + 2]]];
    beat_memory[packet_first[decoy] + 17][6:3] = 4'd15;
    for (int row = 1; row <= 16 && 17 + row < packet_beats[decoy]; row++) begin
      beat_memory[packet_first[decoy] + 17 + row] = beat_memory[packet_first[content_packet[BASE * 16 + 2]] + row];
    end
    packet_cause[decoy] = 1;
    packet_content[decoy] = NO_CONTENT;
    fill(decoy);
    drain("decoy packet");
    expect_register(FILL_ERROR, 32'h101, "FILL_ERROR after the decoy packet");
    for (int triangle = 0; triangle < triangle_total; triangle++) begin
      hit(15, triangle, 0, -1, 0);
    end
    hit(8, 0, 0, -1, 0);
    drain("slot 15 after the decoy packet");

    // Every hit error response
    note("every triangle of the error clusters in slots 3, 7 and 11, and hits to invalid slots");
    tri_ready_percent = 70;
    for (int triangle = 0; triangle < triangle_total; triangle++) begin
      hit(3, triangle);
      hit(7, triangle);
      hit(11, triangle);
    end
    for (int slot = 0; slot < slot_total; slot++) begin
      if (!valid_slots()[slot]) begin
        hit(slot, random_below(64));
      end
    end
    drain("error responses");
    restore_traffic();
    for (int number = 0; number < CLASSES + unroll_guard; number++) begin
      note($sformatf("%0d hits of class %s", class_count[number], class_name[number]));
      if (class_count[number] == 0) begin
        fail($sformatf("no hit covered the class %s", class_name[number]));
      end
    end
    check_counters("end of the malformed run");
  endtask

  // ---------------------------------------------------------------------------
  // Registers

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] patterns [5] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a, 32'h1357_9bdf};
    logic [7:0] unmapped [8] = '{8'h2c, 8'h30, 8'h34, 8'h40, 8'h80, 8'hfc, 8'h01, 8'h0e};
    int conflict_free [$];
    int tightest;

    note("registers after reset");
    expect_register(STATUS, 32'h0, "STATUS after reset");
    expect_register(FILL_ERROR, 32'h0, "FILL_ERROR after reset");
    expect_register(METAL_REV, 32'h0, "METAL_REV after reset");
    for (logic [7:0] address = HIT_COUNT; address <= FILL_ERROR_COUNT + unroll_guard; address += 4) begin
      expect_register(address, 32'h0, "counter after reset");
    end

    note("SCRATCH patterns");
    for (int index = 0; index < $size(patterns) + unroll_guard; index++) begin
      reg_write_word(SCRATCH, patterns[index]);
      expect_register(SCRATCH, patterns[index], "SCRATCH");
    end

    note("writes to ID, STATUS and METAL_REV change nothing");
    reg_read(ID, value);
    reg_write_word(ID, ~value);
    expect_register(ID, value, "ID after a write");
    reg_write_word(STATUS, 32'hffff_ffff);
    expect_register(STATUS, 32'h0, "STATUS after a write");
    reg_write_word(METAL_REV, 32'hffff_ffff);
    expect_register(METAL_REV, 32'h0, "METAL_REV after a write");

    note("unmapped addresses read zero and take no write");
    for (int index = 0; index < $size(unmapped) + unroll_guard; index++) begin
      reg_write_word(unmapped[index], 32'hffff_ffff);
      expect_register(unmapped[index], 32'h0, $sformatf("unmapped address %02h", unmapped[index]));
    end
    expect_register(SCRATCH, patterns[4], "SCRATCH after writes to unmapped addresses");
    expect_register(FILL_ERROR, 32'h0, "FILL_ERROR after writes to unmapped addresses");
    for (logic [7:0] address = HIT_COUNT; address <= FILL_ERROR_COUNT + unroll_guard; address += 4) begin
      expect_register(address, 32'h0, "counter after writes to unmapped addresses");
    end

    note("slot valid bits and fill counts");
    load_set(BASE);
    expect_register(STATUS, 32'h0000_ffff, "STATUS after the base set");
    check_counters("after the base set");

    note("STATUS while a packet waits after its fifth beat");
    fill(content_packet[BASE * 16 + 2], 0, 4);
    for (int waited = 0; waited < 500 && !fill_paused; waited++) begin
      @(posedge clk);
    end
    reg_read(STATUS, status);
    if (status !== 32'h0002_fffb) begin
      fail($sformatf("STATUS reads %08h during the fill of slot 2, expected 0002fffb", status));
    end
    fill_resume = 1'b1;
    drain("paused packet");
    expect_register(STATUS, 32'h0000_ffff, "STATUS after the paused packet");

    note("counters after 300 hits of every kind");
    for (int number = 0; number < 300; number++) begin
      hit(random_below(16), random_below(64));
    end
    drain("hits for the counters");
    check_counters("after 300 hits");
    reg_read(WALK_COUNT, value);
    note($sformatf("WALK_COUNT %0d", value));
    if (value == 0) begin
      fail("WALK_COUNT stays zero after hits on cold clusters");
    end

    note("writes clear the counters, twice");
    for (int repeat_number = 0; repeat_number < 2 + unroll_guard; repeat_number++) begin
      for (logic [7:0] address = HIT_COUNT; address <= FILL_ERROR_COUNT + unroll_guard; address += 4) begin
        reg_write_word(address, random32());
        expect_register(address, 32'h0, "counter after a write");
      end
    end
    count_hits = 0;
    count_triangles = 0;
    count_error_triangles = 0;
    count_fills = 0;
    count_fill_errors = 0;

    note("FILL_ERROR keeps its first cause, and a write clears it");
    fill(first_with_cause(3));
    drain("width error");
    expect_register(FILL_ERROR, 32'h103, "FILL_ERROR after a width error");
    reg_read(STATUS, status);
    if (status[16] !== 1'b1) begin
      fail($sformatf("STATUS %08h does not show the fill error", status));
    end
    fill(first_with_cause(2));
    drain("corner error");
    expect_register(FILL_ERROR, 32'h103, "FILL_ERROR after a second error");
    expect_register(FILL_ERROR_COUNT, 32'd2, "FILL_ERROR_COUNT after two errors");
    for (int repeat_number = 0; repeat_number < 2 + unroll_guard; repeat_number++) begin
      reg_write_word(FILL_ERROR, 32'h0000_0103);
      expect_register(FILL_ERROR, 32'h0, "FILL_ERROR after a write");
    end
    fill_error_cause = 0;
    reg_read(STATUS, status);
    if (status[16] !== 1'b0 || status[15:0] !== valid_slots()) begin
      fail($sformatf("STATUS %08h after the fill errors, expected slots %04h", status, valid_slots()));
    end
    expect_register(FILL_ERROR_COUNT, 32'd2, "FILL_ERROR_COUNT after FILL_ERROR was cleared");

    // Read counters while memo hits run at full rate
    note("60 counter reads under sustained memo hits");
    good_triangles(0, 1'b1, conflict_free);
    warm(0);
    clear_counters();
    for (int number = 0; number < 5000; number++) begin
      hit(0, conflict_free[number % conflict_free.size()] % 64, 0, -1, 0);
    end
    cycles(20);
    tightest = 1000000;
    for (int number = 0; number < 60 + unroll_guard; number++) begin
      int low;
      int high;
      int loaded;
      logic [7:0] address;
      address = (number % 2 == 1) ? TRIANGLE_COUNT : HIT_COUNT;
      low = (number % 2 == 1) ? count_triangles : count_hits;
      reg_read(address, value);
      high = (number % 2 == 1) ? count_triangles : count_hits;
      if (int'(value) < low || int'(value) > high) begin
        fail($sformatf("register %02h read %0d under traffic, outside %0d to %0d", address, value, low, high));
      end

      // The core loads the value as it raises its acknowledge, which then passes two synchronizer flip-flops
      // and the reg_ack flip-flop, so the count two cfg_clk periods before reg_ack rose bounds it
      loaded = count_at(number % 2 == 1, reg_ack_seen_ns - 0.5 - 8.0);
      if (int'(value) > loaded) begin
        fail($sformatf("register %02h read %0d under traffic, above the %0d counted two cfg_clk periods before reg_ack rose",
                       address, value, loaded));
      end
      if (loaded - int'(value) < tightest) begin
        tightest = loaded - int'(value);
      end
      if (number >= 58) begin
        note($sformatf("register %02h read %0d within %0d to %0d, %0d counted two cfg_clk periods before reg_ack", address,
                       value, low, high, loaded));
      end
    end
    note($sformatf("the reads came to within %0d counts of that bound", tightest));
    if (hit_driver_idle()) begin
      fail("the hits ended before the counter reads");
    end
    drain("hits under counter reads", 20000);
    check_counters("end of the register run");
  endtask

  // ---------------------------------------------------------------------------
  // Random mix

  task automatic test_random();
    int pool [$];
    int failing [$];
    int ready_choices [4] = '{100, 90, 50, 20};
    int gap_choices [3] = '{0, 20, 60};

    load_set(BASE);
    for (int content = 0; content < CONTENTS; content++) begin
      if (content_packet[content] != NO_CONTENT) begin
        pool.push_back(content);
      end
    end
    for (int number = 0; number < set_packet_count[MALFORMED]; number++) begin
      if (packet_cause[set_first_packet[MALFORMED] + number] != 0) begin
        failing.push_back(set_first_packet[MALFORMED] + number);
      end
    end
    note($sformatf("random mix over %0d clusters and %0d failing packets", pool.size(), failing.size()));

    for (int segment = 0; segment < 40 + unroll_guard; segment++) begin
      int count;
      tri_ready_percent = ready_choices[random_below(4)];
      hit_gap_percent = gap_choices[random_below(3)];
      hit_gap_longest = 1 + random_below(4);
      count = 20 + random_below(60);
      for (int number = 0; number < count; number++) begin
        int slot;
        int limit;
        slot = random_below(16);
        limit = (slot_content[slot] != NO_CONTENT && random_below(4) != 0) ?
                content_triangle_count(slot_content[slot]) : 64;
        hit(slot, random_below(limit));
      end
      if (random_below(100) < 40) begin
        int slot;
        slot = random_below(16);
        if (random_below(100) < 12) begin
          fill(retarget(failing[random_below(failing.size())], slot), random_below(40));
        end
        else begin
          fill(packet_for_slot(pool[random_below(pool.size())], slot), random_below(40));
        end
      end
      if (random_below(100) < 15) begin
        drain("random segment", 20000);
        expect_register(STATUS, 32'(valid_slots()) | ((fill_error_cause != 0) ? 32'h1_0000 : 32'h0),
                        "STATUS in the random mix");
      end
      else begin
        for (int waited = 0; waited < 4000 && hit_queue.size() > 10; waited++) begin
          @(posedge clk);
        end
      end
    end
    drain("random mix", 20000);
    restore_traffic();
    check_counters("end of the random mix");
  endtask

  // ---------------------------------------------------------------------------
  // Dequantizer limits

  // Build a one-vertex packet whose anchor carries three vectors that share a step
  function automatic int vector_packet(int slot, logic [87:0] x, logic [87:0] y, logic [87:0] z);
    int packet;
    int first;
    int content;
    logic [127:0] header;
    logic [127:0] row;
    logic [127:0] stream;
    if (packet_count >= MAX_PACKETS || scratch_next + 18 > BEAT_SPACE || built_count >= BUILT) begin
      fail("no room for another vector packet");
      return -1;
    end
    packet = packet_count++;
    first = scratch_next;
    scratch_next += 18;
    content = CONTENTS + built_count;
    built_count++;
    header = '0;
    header[2:0] = 3'b101;
    header[6:3] = 4'(slot);
    header[31:24] = x[55:48];
    header[63:32] = x[87:56];
    header[95:64] = y[87:56];
    header[127:96] = z[87:56];
    row = '0;
    row[88:84] = 5'd4;
    row[93:89] = 5'd4;
    row[98:94] = 5'd4;
    stream = '0;
    stream[15:0] = x[47:32];
    stream[31:16] = y[47:32];
    stream[47:32] = z[47:32];
    beat_memory[first] = header;
    beat_memory[first + 1] = row;
    for (int beat = 2; beat <= slot_total; beat++) begin
      beat_memory[first + beat] = '0;
    end
    beat_memory[first + 17] = stream;
    packet_first[packet] = first;
    packet_beats[packet] = 18;
    packet_slot[packet] = slot;
    packet_cause[packet] = 0;
    packet_content[packet] = content;
    content_packet[content] = packet;
    built_expect[content - CONTENTS] = {1'b0, {3{z[31:0], y[31:0], x[31:0]}}};
    built_vertices[content - CONTENTS] = 1;
    built_triangles[content - CONTENTS] = 1;
    return packet;
  endfunction

  logic [87:0] vector_memory [4096];

  task automatic dequant_vectors();
    int bucket [256][$];
    int count;
    int packets;
    int slot;
    for (int line = 0; line < 4096; line++) begin
      vector_memory[line] = '1;
    end
    $readmemh({case_folder, "/dequant.hex"}, vector_memory);
    count = 0;
    while (count < 4096 && vector_memory[count] !== '1) begin
      if (vector_memory[count][86:79] != 8'hff) begin
        bucket[int'(vector_memory[count][55:48])].push_back(count);
      end
      count++;
    end
    if (count == 0) begin
      fail("no dequantizer vectors");
      return;
    end
    note($sformatf("%0d dequantizer vectors, three to a one-vertex packet, a hit behind each fill_tlast", count));
    hits_after_fill = 1'b1;
    packets = 0;
    slot = 0;
    for (int step = 0; step < 256; step++) begin
      while (bucket[step].size() > 0) begin
        logic [87:0] vectors [3];
        for (int axis = 0; axis < 3 + unroll_guard; axis++) begin
          vectors[axis] = vector_memory[(bucket[step].size() > 0) ? bucket[step].pop_front() : 0];
          if (axis > 0 && vectors[axis][55:48] != vectors[0][55:48]) begin
            vectors[axis] = vectors[0];
          end
        end
        fill(vector_packet(slot, vectors[0], vectors[1], vectors[2]));
        packets++;
        slot = (slot + 1) % 16;
        while (fill_queue.size() > 4) begin
          @(posedge clk);
        end
      end
    end
    drain("dequantizer vectors", 20000);
    hits_after_fill = 1'b0;
    note($sformatf("%0d vector packets", packets));
  endtask

  task automatic test_dequant();
    note("every triangle of the limits set, twice");
    load_set(LIMITS, 1'b0);
    compare_slots(LIMITS, 16'h6550);
    for (int pass = 0; pass < 2 + unroll_guard; pass++) begin
      for (int triangle = 0; triangle < triangle_total; triangle++) begin
        hit(4, triangle, 0, -1, 0);
        hit(6, triangle, 0, -1, 0);
        hit(8, triangle, 0, -1, 0);
        hit(10, triangle, 0, -1, 0);
        hit(13, triangle, 0, -1, 0);
        hit(14, triangle, 0, -1, 0);
      end
      drain("limits set");
    end

    note("every triangle of the random set, random corners and steps");
    load_set(RANDOM);
    for (int slot = 0; slot < slot_total; slot++) begin
      for (int triangle = 0; triangle < triangle_total; triangle++) begin
        hit(slot, triangle, 0, -1, 0);
      end
    end
    drain("random set");

    dequant_vectors();
    check_counters("end of the dequantizer run");
  endtask

  // ---------------------------------------------------------------------------
  // Arbitration of the stream banks

  task automatic test_arbitration();
    int fresh_slots [4] = '{15, 9, 4, 12};

    load_set(BASE);

    // Walk one group in three lanes right after a fill
    note("three lanes walking one group, and three groups at once, right after each fill");
    for (int index = 0; index < $size(fresh_slots) + unroll_guard; index++) begin
      int slot;
      int content;
      int one_group;
      int three_groups;
      slot = fresh_slots[index];
      fill(content_packet[BASE * 16 + slot]);
      drain("refill before the walks");
      content = slot_content[slot];
      one_group = 0;
      three_groups = 0;
      for (int triangle = 0; triangle < content_triangle_count(content); triangle++) begin
        int mask;
        int v0;
        int v1;
        int v2;
        if (content_expect(content, triangle)[288]) begin
          continue;
        end
        mask = triangle_group_mask(content, triangle);
        v0 = triangle_vertex(content, triangle, 0);
        v1 = triangle_vertex(content, triangle, 1);
        v2 = triangle_vertex(content, triangle, 2);
        if ($countones(mask) == 1 && v0 != v1 && v1 != v2 && v0 != v2 && one_group < 3) begin
          hit(slot, triangle, 6 << 1, -1, 0);
          one_group++;
        end
        else if ($countones(mask) == 3 && three_groups < 3) begin
          hit(slot, triangle, 6 << 1, -1, 0);
          three_groups++;
        end
      end
      drain("walks right after a fill");
      note($sformatf("slot %0d: %0d triangles within one group, %0d across three groups", slot, one_group,
                     three_groups));
    end
    note($sformatf("those hits completed within %0d cycles", phase_largest_latency[6]));
    if (phase_largest_latency[6] > ARBITRATION_LIMIT) begin
      fail($sformatf("a walk after a fill took %0d cycles, over the bound of %0d", phase_largest_latency[6],
                     ARBITRATION_LIMIT));
    end

    // Walk group after group, so that each new walk finds the lane of its request busy
    note("slot 12: triangles within one group, eight groups in turn, back to back on a fresh memo");
    fill(content_packet[BASE * 16 + 12]);
    drain("refill of slot 12");
    for (int triangle = 0; triangle < 33; triangle++) begin
      hit(12, triangle, 6 << 1, -1, 0);
    end
    drain("group after group");
    note($sformatf("those hits completed within %0d cycles", phase_largest_latency[6]));
    if (phase_largest_latency[6] > ARBITRATION_LIMIT) begin
      fail($sformatf("a walk took %0d cycles, over the bound of %0d", phase_largest_latency[6], ARBITRATION_LIMIT));
    end

    // Walk cold clusters while packets stream into other slots
    note("walks in slots 0 to 7 while packets stream into slots 8 to 15");
    for (int round = 0; round < 2 + unroll_guard; round++) begin
      for (int slot = 8; slot < slot_total; slot++) begin
        fill(content_packet[BASE * 16 + slot]);
      end
    end
    hit_gap_percent = 60;
    hit_gap_longest = 8;
    for (int number = 0; number < 250; number++) begin
      int slot;
      int list [$];
      slot = random_below(8);
      good_triangles(slot, 1'b0, list);
      if (list.size() > 0) begin
        hit(slot, list[random_below(list.size())] % 64, 7 << 1);
      end
    end
    restore_traffic();
    drain("walks during fills", 20000);
    note($sformatf("walks during fills completed within %0d cycles", phase_largest_latency[7]));
    if (phase_largest_latency[7] > ARBITRATION_LIMIT) begin
      fail($sformatf("a hit during fills took %0d cycles, over the bound of %0d", phase_largest_latency[7],
                     ARBITRATION_LIMIT));
    end

    // Walk at full rate while packets stream without gaps, then read back what they wrote
    note("walks at full rate in slots 1, 3, 5 and 7 while the random set streams into slots 8 to 15");
    fill(content_packet[BASE * 16 + 1]);
    fill(content_packet[BASE * 16 + 3]);
    fill(content_packet[BASE * 16 + 5]);
    fill(content_packet[BASE * 16 + 7]);
    drain("fresh slots 1, 3, 5 and 7");
    for (int slot = 8; slot < slot_total; slot++) begin
      fill(content_packet[RANDOM * 16 + slot]);
    end
    for (int triangle = 0; triangle < triangle_total; triangle++) begin
      hit(1, triangle, 7 << 1, -1, 0);
      hit(3, triangle % 5, 7 << 1, -1, 0);
      hit(5, triangle % 18, 7 << 1, -1, 0);
      hit(7, triangle, 7 << 1, -1, 0);
    end
    drain("walks at full rate during fills", 20000);
    note($sformatf("those hits completed within %0d cycles; reading back slots 8 to 15", phase_largest_latency[7]));
    for (int slot = 8; slot < slot_total; slot++) begin
      for (int triangle = 0; triangle < triangle_total; triangle++) begin
        hit(slot, triangle, 0, -1, 0);
      end
    end
    drain("slots 8 to 15 after the stream");

    // Random triangles with bank conflicts
    note("random triangles of slots 0 to 3 at full rate, bank conflicts included");
    for (int number = 0; number < 600; number++) begin
      int slot;
      slot = random_below(4);
      hit(slot, random_below(content_triangle_count(slot_content[slot])), 8 << 1, -1, 0);
    end
    drain("random triangles with bank conflicts");
    note($sformatf("%0d triangles at %0d per 1000 cycles, largest latency %0d", phase_count[8], rate_of(8),
                   phase_largest_latency[8]));
    check_counters("end of the arbitration run");
  endtask

  // ---------------------------------------------------------------------------
  // Tags

  task automatic test_tags();
    int conflict_free [$];
    int cold_slots [8] = '{4, 6, 8, 9, 11, 12, 14, 15};

    load_set(BASE);
    good_triangles(0, 1'b1, conflict_free);
    warm(0);
    settle_memo(conflict_free, "conflict-free triangles of slot 0");

    note("a miss and a memo hit with the same tag to different slots");
    for (int index = 0; index < $size(cold_slots) + unroll_guard; index++) begin
      hit(cold_slots[index], deep_triangle(cold_slots[index]), 0, 16'h0042, 0);
      hit(0, conflict_free[random_below(conflict_free.size())] % 64, TIMED | (9 << 1), 16'h0042, 0);
      drain("equal tags");
    end
    note($sformatf("%0d triangles overtook an earlier hit", reordered));

    note("the same tag, slot and triangle twice in a row");
    for (int repeat_number = 0; repeat_number < 2 + unroll_guard; repeat_number++) begin
      hit(0, 5, 0, 16'h1234, 0);
      hit(0, 5, 0, 16'h1234, 0);
      hit(15, 63, 0, 16'h1234, 0);
      hit(15, 63, 0, 16'h1234, 0);
      hit(2, 1, 0, 16'h1234, 0);
      hit(2, 1, 0, 16'h1234, 0);
      hit(3, 4, 0, 16'h1234, 0);
      hit(3, 4, 0, 16'h1234, 0);
    end
    drain("repeated keys");

    note("tags 0 and 1 only, under back-pressure");
    tri_ready_percent = 60;
    hit_gap_percent = 20;
    hit_gap_longest = 2;
    for (int number = 0; number < 400; number++) begin
      hit(random_below(16), random_below(64), 0, random_below(2));
    end
    drain("two tags");
    restore_traffic();
    note($sformatf("%0d triangles overtook an earlier hit", reordered));
    if (reordered == 0) begin
      fail("no triangle completed out of hit order");
    end
    check_counters("end of the tag run");
  endtask

  // ---------------------------------------------------------------------------
  // Memo bank order

  // Build a cluster of whole groups whose vertices all decode to 1.0, with the listed triangles, each given as
  // v0 + 64 v1 + 4096 v2. A vertex record is 21 bits at widths of 4, so a group takes 48 + 7 x 21 = 195 bits.
  function automatic int uniform_packet(int slot, int groups, int triangles [$]);
    int packet;
    int first;
    int content;
    int stream_beats;
    int beats;
    logic [127:0] header;
    logic [127:0] row;
    stream_beats = (195 * groups + 127) / 128;
    beats = 17 + stream_beats;
    if (packet_count >= MAX_PACKETS || scratch_next + beats > BEAT_SPACE || built_count >= BUILT ||
        triangles.size() == 0 || triangles.size() > 64 || groups < 1 || groups > 8) begin
      fail("no room for a uniform packet, or a bad triangle list");
      return -1;
    end
    packet = packet_count++;
    first = scratch_next;
    scratch_next += beats;
    content = CONTENTS + built_count;
    built_count++;
    header = '0;
    header[2:0] = 3'b101;
    header[6:3] = 4'(slot);
    header[12:7] = 6'(8 * groups - 1);
    header[18:13] = 6'(triangles.size() - 1);
    header[23:19] = 5'(stream_beats - 1);
    header[63:32] = 32'h3f80_0000;
    header[95:64] = 32'h3f80_0000;
    header[127:96] = 32'h3f80_0000;
    beat_memory[first] = header;
    for (int number = 0; number < 16; number++) begin
      row = '0;
      for (int k = 0; k < 4 + unroll_guard; k++) begin
        if (4 * number + k < triangles.size()) begin
          row[18 * k +: 18] = 18'(triangles[4 * number + k]);
        end
      end
      if (number < groups) begin
        row[83:72] = 12'(195 * number);
        row[88:84] = 5'd4;
        row[93:89] = 5'd4;
        row[98:94] = 5'd4;
      end
      beat_memory[first + 1 + number] = row;
    end
    for (int beat = 17; beat < beats; beat++) begin
      beat_memory[first + beat] = '0;
    end
    packet_first[packet] = first;
    packet_beats[packet] = beats;
    packet_slot[packet] = slot;
    packet_cause[packet] = 0;
    packet_content[packet] = content;
    content_packet[content] = packet;
    built_expect[content - CONTENTS] = {1'b0, {9{32'h3f80_0000}}};
    built_vertices[content - CONTENTS] = 8 * groups;
    built_triangles[content - CONTENTS] = triangles.size();
    return packet;
  endfunction

  function automatic int vertex_triple(int v0, int v1, int v2);
    return v0 + 64 * v1 + 4096 * v2;
  endfunction

  localparam int ORDER_HITS = 64;
  longint order_hit_edge [ORDER_HITS];
  int order_bank [ORDER_HITS * 3];
  longint order_predicted [ORDER_HITS];

  // Give the edge at which each hit's triangle transfers, from the edges of the hits and the memo banks of their
  // vertices, for memo hits on an otherwise idle block with tri_ready high. The rules are those of Mattock-CVD
  // specification, sections Memo hit, Memo bank conflicts and Assembly buffer and credits.
  function automatic void predict_memo_edges(int count);
    longint arrival [ORDER_HITS * 3];
    int lane_of [ORDER_HITS * 3];
    longint read_cycle [ORDER_HITS * 3];
    longint complete [ORDER_HITS];
    bit picked [ORDER_HITS];
    int waiting [$];
    int left;
    int nominal;
    nominal = (lanes == 2) ? 5 : 4;
    for (int request = 0; request < 3 * count; request++) begin
      arrival[request] = -1;
      lane_of[request] = 0;
      read_cycle[request] = -1;
    end
    for (int number = 0; number < count; number++) begin
      complete[number] = -1;
      picked[number] = 1'b0;
      order_predicted[number] = -1;
    end
    left = count;
    for (longint now = order_hit_edge[0] + 2; left > 0 && now < order_hit_edge[count - 1] + 1000; now++) begin
      int choice;

      // Pick one complete triangle, the one that completes in its nominal cycle first, else the oldest
      choice = -1;
      for (int number = 0; number < count; number++) begin
        if (!picked[number] && complete[number] >= 0 && complete[number] <= now) begin
          if (complete[number] == now && now == order_hit_edge[number] + nominal) begin
            choice = number;
            break;
          end
          if (choice < 0) begin
            choice = number;
          end
        end
      end
      if (choice >= 0) begin
        picked[choice] = 1'b1;
        order_predicted[choice] = now + 3;
        left--;
      end

      // Read one request per bank, from the earliest cycle of arrival and the lowest lane within it
      for (int bank = 0; bank < 4 + unroll_guard; bank++) begin
        int best;
        best = -1;
        for (int request = 0; request < 3 * count; request++) begin
          if (order_bank[request] == bank && arrival[request] >= 0 && arrival[request] < now &&
              read_cycle[request] < 0) begin
            if (best < 0 || arrival[request] < arrival[best] ||
                (arrival[request] == arrival[best] && lane_of[request] < lane_of[best])) begin
              best = request;
            end
          end
        end
        if (best >= 0) begin
          read_cycle[best] = now;
        end
      end

      // Complete a triangle in the cycle after its last read
      for (int number = 0; number < count; number++) begin
        if (complete[number] < 0 && read_cycle[3 * number] >= 0 && read_cycle[3 * number + 1] >= 0 &&
            read_cycle[3 * number + 2] >= 0) begin
          complete[number] = 1;
          for (int corner = 0; corner < 3 + unroll_guard; corner++) begin
            if (read_cycle[3 * number + corner] + 1 > complete[number]) begin
              complete[number] = read_cycle[3 * number + corner] + 1;
            end
          end
        end
      end

      // Queue each hit's requests in its cycle 2, and let lane j take the j-th oldest
      for (int number = 0; number < count; number++) begin
        if (order_hit_edge[number] + 2 == now) begin
          for (int corner = 0; corner < 3 + unroll_guard; corner++) begin
            waiting.push_back(3 * number + corner);
          end
        end
      end
      for (int lane = 0; lane < lanes && waiting.size() > 0; lane++) begin
        int request;
        request = waiting.pop_front();
        arrival[request] = now;
        lane_of[request] = lane;
      end
    end
  endfunction

  // Send memo hits back to back and compare the edge of every triangle with the specification's
  task automatic order_case(input string what, input int slot, input int list [$], output int mismatches);
    int content;
    longint start;
    content = slot_content[slot];
    mismatches = 0;
    hit_edge_by_tag.delete();
    triangle_edge_by_tag.delete();
    edge_log_on = 1'b1;
    foreach (list[index]) begin
      hit(slot, list[index], 0, 16'h6000 + index, 0);
    end
    drain(what);
    edge_log_on = 1'b0;
    foreach (list[index]) begin
      if (!hit_edge_by_tag.exists(16'h6000 + index) || !triangle_edge_by_tag.exists(16'h6000 + index)) begin
        fail($sformatf("%s: hit %0d has no recorded edge", what, index));
        return;
      end
      order_hit_edge[index] = hit_edge_by_tag[16'h6000 + index];
      for (int corner = 0; corner < 3 + unroll_guard; corner++) begin
        order_bank[3 * index + corner] = triangle_vertex(content, list[index], corner) % 4;
      end
    end
    predict_memo_edges(list.size());
    start = order_hit_edge[0];
    foreach (list[index]) begin
      longint got;
      got = triangle_edge_by_tag[16'h6000 + index];
      if (got != order_predicted[index]) begin
        mismatches++;
        fail($sformatf("%s: triangle %0d (vertices %0d %0d %0d, banks %0d %0d %0d), hit at edge %0d, transferred at edge %0d, the specification gives %0d",
                       what, list[index], triangle_vertex(content, list[index], 0),
                       triangle_vertex(content, list[index], 1), triangle_vertex(content, list[index], 2),
                       order_bank[3 * index], order_bank[3 * index + 1], order_bank[3 * index + 2],
                       order_hit_edge[index] - start, got - start, order_predicted[index] - start));
      end
    end
  endtask

  task automatic test_bank_order();
    int slot;
    int triangles [$];
    int everything [$];
    int burst [$];
    int mismatches;
    int total_mismatches;
    int conflicts;

    // Triangles 0 to 4 set up the directed cases, and the rest are random over 16 vertices in four banks
    slot = 6;
    triangles = '{vertex_triple(0, 1, 2), vertex_triple(6, 3, 10), vertex_triple(6, 3, 4), vertex_triple(2, 6, 10),
                  vertex_triple(14, 1, 3)};
    while (triangles.size() < 48) begin
      int v0;
      int v1;
      int v2;
      v0 = random_below(16);
      v1 = random_below(16);
      v2 = random_below(16);
      if (v0 != v1 && v1 != v2 && v0 != v2) begin
        triangles.push_back(vertex_triple(v0, v1, v2));
      end
    end
    fill(uniform_packet(slot, 2, triangles));
    drain("uniform cluster in slot 6");
    for (int triangle = 0; triangle < triangles.size(); triangle++) begin
      everything.push_back(slot * 64 + triangle);
    end
    warm(slot);
    settle_memo(everything, "uniform cluster");
    total_mismatches = 0;

    // Two requests reach bank 2 in one cycle from lanes 0 and 1, and lane 1 adds another a cycle later, so the
    // fullest queue is not the oldest
    note("bank 2: lanes 0 and 1 arrive in one cycle, lane 1 queues another request a cycle later");
    order_case("lane 0 ahead of a fuller lane 1", slot, '{0, 1}, mismatches);
    total_mismatches += mismatches;
    if (lanes == 2 && order_hit_edge[1] != order_hit_edge[0] + 1) begin
      fail($sformatf("the two hits were taken %0d edges apart, so the requests did not meet in one cycle",
                     order_hit_edge[1] - order_hit_edge[0]));
    end
    note($sformatf("first triangle after %0d edges, second after %0d edges of its hit",
                   triangle_edge_by_tag[16'h6000] - order_hit_edge[0],
                   triangle_edge_by_tag[16'h6001] - order_hit_edge[1]));

    // With the lowest lane first both triangles complete on time, and the other way round the younger one
    // would leave first
    note("bank 2: a tie in one cycle decides which triangle leaves first");
    order_case("lowest lane first in one cycle", slot, '{0, 2}, mismatches);
    total_mismatches += mismatches;
    if (triangle_edge_by_tag[16'h6000] > triangle_edge_by_tag[16'h6001]) begin
      fail("the younger triangle left before the older one");
    end

    // A request from an earlier cycle goes before one from a lower lane in a later cycle
    note("bank 2: an earlier cycle ahead of a lower lane");
    order_case("earlier cycle first", slot, '{3, 4}, mismatches);
    total_mismatches += mismatches;
    order_case("earlier cycle first, three hits", slot, '{3, 4, 1}, mismatches);
    total_mismatches += mismatches;

    // Random triangles at full rate
    for (int number = 0; number < 60; number++) begin
      burst.push_back(random_below(triangles.size()));
    end
    conflicts = 0;
    foreach (burst[index]) begin
      if (!distinct_banks(slot_content[slot], burst[index])) begin
        conflicts++;
      end
    end
    note($sformatf("60 random memo hits, %0d of them with two vertices in one bank", conflicts));
    order_case("random memo hits", slot, burst, mismatches);
    total_mismatches += mismatches;
    note($sformatf("%0d triangles off the edges that the bank order gives", total_mismatches));
    check_counters("end of the bank order run", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Triangle port in a core reset

  function automatic logic [314:0] triangle_bundle();
    return {tri_data, tri_tag, tri_slot, tri_triangle, tri_error};
  endfunction

  task automatic test_reset_port();
    int list [$];
    string how [3] = '{"tri_ready low throughout", "tri_ready high at edge 4 alone", "tri_ready high from edge 5"};

    fill(content_packet[BASE * 16 + 0]);
    fill(content_packet[BASE * 16 + 1]);
    drain("slots 0 and 1");
    good_triangles(0, 1'b0, list);
    warm(0, 0, 15);

    for (int round = 0; round < 3 + unroll_guard; round++) begin
      logic [314:0] waiting;
      int taken_before;
      int transfers;
      int settled;

      // Hold a triangle at the port, with more in flight, a walk in slot 1 and a packet half sent
      note($sformatf("round %0d: triangle held at the port in a core reset, %s", round, how[round]));
      fill(content_packet[BASE * 16 + 0]);
      fill(content_packet[BASE * 16 + 1]);
      drain("fresh slots before the reset");
      warm(0, 0, 15);
      tri_ready_percent = 0;
      for (int number = 0; number < 6 + unroll_guard; number++) begin
        hit(0, list[number] % 64, 0, -1, 0);
      end
      hit(1, deep_triangle(1), 0, -1, 0);
      fill(content_packet[BASE * 16 + 2], 60);
      settled = 0;
      for (int waited = 0; waited < 200 && settled < 4; waited++) begin
        @(posedge clk);
        #(drive_delay);
        settled = tri_valid ? settled + 1 : 0;
      end
      if (settled < 4) begin
        fail("no triangle waited at the port");
        tri_ready_percent = 100;
        drain("after a failed hold");
        continue;
      end
      if (fill_driver_idle()) begin
        fail("the packet ended before the reset");
      end
      waiting = triangle_bundle();
      taken_before = count_triangles;

      // Drop rst_n clear of an edge, then look after each edge
      core_reset_start();
      transfers = 0;
      for (int edge_number = 1; edge_number <= 8 + unroll_guard; edge_number++) begin
        bit offered;
        offered = tri_valid && tri_ready;
        @(posedge clk);
        #(drive_delay);
        if (offered) begin
          transfers++;
          if (!(round == 1 && edge_number == 4)) begin
            fail($sformatf("round %0d: a triangle transferred at edge %0d after rst_n fell", round, edge_number));
          end
        end
        if (edge_number <= 3 && !tri_valid) begin
          fail($sformatf("round %0d: tri_valid fell at edge %0d after rst_n fell, before edge 4", round, edge_number));
        end
        if (edge_number <= 3 && tri_valid && triangle_bundle() !== waiting) begin
          fail($sformatf("round %0d: the waiting triangle changed at edge %0d after rst_n fell (tag %04h to %04h)",
                         round, edge_number, waiting[26:11], tri_tag));
        end
        if (edge_number >= 3 && (hit_ready || fill_tready)) begin
          fail($sformatf("round %0d: hit_ready %0b fill_tready %0b after edge %0d of the reset", round, hit_ready,
                         fill_tready, edge_number));
        end
        if (edge_number >= 4 && tri_valid) begin
          fail($sformatf("round %0d: tri_valid high after edge %0d of the reset", round, edge_number));
        end

        // Time tri_ready, which the port samples at the edge after it is set
        if (round == 1 && edge_number == 2) begin
          tri_ready_percent = 100;
        end
        if (round == 1 && edge_number == 3) begin
          tri_ready_percent = 0;
        end
        if (round == 2 && edge_number == 3) begin
          tri_ready_percent = 100;
        end
        if (round == 1 && edge_number == 4) begin
          if (count_triangles != taken_before + 1) begin
            fail($sformatf("round 1: the triangle offered at edge 4 was not taken (%0d triangles before, %0d after)",
                           taken_before, count_triangles));
          end
          else begin
            note($sformatf("round 1: tag %04h transferred at edge 4 of the reset", waiting[26:11]));
          end
        end
      end
      if (round == 1 && transfers != 1) begin
        fail($sformatf("round 1: %0d transfers in the reset, one expected at edge 4", transfers));
      end

      // Release the reset and see that the lost triangles never come
      #(40.0 - 8.0 * period_ns);
      rst_n = 1'b1;
      tri_ready_percent = 100;
      transfers = 0;
      for (int waited = 0; waited < 40 + unroll_guard; waited++) begin
        @(posedge clk);
        #(drive_delay);
        transfers += tri_valid ? 1 : 0;
      end
      if (transfers != 0) begin
        fail($sformatf("round %0d: %0d cycles of tri_valid after the reset with no hit sent", round, transfers));
      end
      else begin
        note($sformatf("round %0d: no triangle offered in 40 cycles after the reset", round));
      end

      // Slots are invalid until filled again
      hit(0, list[0] % 64, 0, -1, 0);
      hit(1, 0, 0, -1, 0);
      drain("hits after the reset");
    end
    fill(content_packet[BASE * 16 + 0]);
    drain("slot 0 filled again");
    for (int number = 0; number < 16 + unroll_guard; number++) begin
      hit(0, list[number] % 64, 0, -1, 0);
    end
    drain("slot 0 after the resets");
    check_counters("end of the reset port run");
  endtask

  // ---------------------------------------------------------------------------
  // Walk engines

  // Each variant starts from a core reset released at the same phase of every rotating order, fills the same
  // cluster, runs one earlier walk in the engine of lane 1 that serves a different number of misses, and then
  // sends the same hit at the same edge. The hit's two walks start in the engines of the lanes that checked
  // their first misses whatever the earlier walk served, so its triangle must leave at the same edge in every
  // variant.
  task automatic test_walk_engines();
    int slot;
    int triangles [$];
    int packet;
    int first_latency [3];
    int first_edge [3];
    int differing;
    localparam int START_EDGES = 160;

    // Groups 0 and 1 hold the two walks of triangle 2, group 2 the earlier walk, and vertex 40 is out of range
    slot = 5;
    triangles = '{vertex_triple(40, 19, 40), vertex_triple(40, 19, 18), vertex_triple(6, 14, 7)};
    packet = uniform_packet(slot, 3, triangles);
    differing = 0;
    for (int offset = 0; offset < 3 + unroll_guard; offset++) begin
      for (int misses = 1; misses <= 8 + unroll_guard; misses++) begin
        longint release_edge;
        int latency;
        int edge_after_release;

        // Release the core reset at a multiple of 60 edges, a common multiple of every rotation length
        while (cycle % 60 != 0) begin
          @(posedge clk);
        end
        #(drive_delay);
        core_reset_start();
        #(40.0 * period_ns);
        rst_n = 1'b1;
        release_edge = cycle;

        // Fill the cluster, then walk group 2 in lane 1's engine for the given number of misses
        fill(packet);
        drain("cluster after the reset");
        if (misses % 2 == 1) begin
          hit(slot, 0, 0, -1, 0);
        end
        for (int number = 0; number < misses / 2 + unroll_guard; number++) begin
          hit(slot, 1, 0, -1, 0);
        end
        drain("earlier walk");
        if (cycle >= release_edge + START_EDGES + offset) begin
          fail($sformatf("the earlier walk ended %0d edges after the reset, later than the start of the hit",
                         cycle - release_edge));
          continue;
        end

        // Send the hit at a fixed edge after the reset
        while (cycle < release_edge + START_EDGES + offset) begin
          @(posedge clk);
        end
        hit_edge_by_tag.delete();
        triangle_edge_by_tag.delete();
        edge_log_on = 1'b1;
        hit(slot, 2, 0, 16'h7000, 0);
        drain("two walks");
        edge_log_on = 1'b0;
        if (!hit_edge_by_tag.exists(16'h7000) || !triangle_edge_by_tag.exists(16'h7000)) begin
          fail("the hit of the two walks left no edges");
          continue;
        end
        latency = int'(triangle_edge_by_tag[16'h7000] - hit_edge_by_tag[16'h7000]);
        edge_after_release = int'(hit_edge_by_tag[16'h7000] - release_edge);
        if (misses == 1) begin
          first_latency[offset] = latency;
          first_edge[offset] = edge_after_release;
          note($sformatf("offset %0d: the hit transferred %0d edges after the reset and its triangle %0d edges later",
                         offset, edge_after_release, latency));
        end
        else if (latency != first_latency[offset] || edge_after_release != first_edge[offset]) begin
          differing++;
          fail($sformatf("offset %0d, %0d misses before: hit %0d edges after the reset, triangle %0d edges later; with one miss before, %0d and %0d",
                         offset, misses, edge_after_release, latency, first_edge[offset], first_latency[offset]));
        end
      end
    end
    note($sformatf("%0d of 21 variants differ from the variant with one miss before", differing));
  endtask
