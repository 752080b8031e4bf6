// Memo write collision run

  // Two groups whose walks meet on memo bank 3. Group 0 packs its later vertices in 25 bits and group 1 in 33, so
  // group 1 starts at bit 223 and the windows of its vertices 0 to 2 share stream banks with those of group 0.
  // Whichever lane the stream order favours, lane 1 fetches vertex 11 in the cycle in which lane 0 fetches
  // vertex 7, in banks 1 and 2 against 3 and 0, so both vertices are built in one cycle.
  localparam int DROP_VERTICES = 16;
  localparam int DROP_TRIANGLES = 5;
  localparam int DROP_STREAM_BEATS = 4;
  localparam int DROP_MAIN = 0;
  localparam int DROP_PROBE_A = 1;
  localparam int DROP_PROBE_B = 2;
  localparam int DROP_WARM_A = 3;
  localparam int DROP_WARM_B = 4;
  localparam int DROP_VERTEX_A = 7;
  localparam int DROP_VERTEX_B = 11;
  localparam int DROP_SHIFTS = 6;

  int drop_offset [2] = '{0, 223};
  int drop_width [2][3] = '{'{6, 5, 5}, '{8, 8, 8}};
  int drop_corner [DROP_TRIANGLES][3] = '{'{7, 11, 1}, '{7, 1, 2}, '{11, 9, 10}, '{4, 5, 6}, '{4, 10, 5}};
  logic [15:0] drop_value [DROP_VERTICES][3];
  int drop_content = -1;

  // FP32 of a whole number below 2^24, which the corner 0.0 and step 2^0 give exactly
  function automatic logic [31:0] whole_to_float(int value);
    int top;
    if (value == 0) begin
      return 32'h0;
    end
    top = 23;
    while (top > 0 && ((value >> top) & 1) == 0) begin
      top--;
    end
    return {1'b0, 8'(127 + top), 23'((value << (23 - top)) & 32'h7f_ffff)};
  endfunction

  function automatic void drop_bits(int first, int position, int width, int value);
    for (int bit_number = 0; bit_number < width; bit_number++) begin
      int at;
      at = position + bit_number;
      beat_memory[first + 17 + at / 128][at % 128] = (value >> bit_number) & 1;
    end
  endfunction

  // Build the two-group cluster with vertex values that differ by vertex and by base
  function automatic int drop_packet(int slot, int base);
    int packet;
    int first;
    int beats;
    logic [127:0] header;
    logic [127:0] row;
    beats = 17 + DROP_STREAM_BEATS;
    if (packet_count >= MAX_PACKETS || scratch_next + beats > BEAT_SPACE || built_count >= BUILT) begin
      fail("no room for another memo drop packet");
      return -1;
    end
    packet = packet_count++;
    first = scratch_next;
    scratch_next += beats;
    drop_content = CONTENTS + built_count;
    built_count++;

    // Header with a zero corner and step exponent 0
    header = '0;
    header[2:0] = 3'b101;
    header[6:3] = 4'(slot);
    header[12:7] = 6'(DROP_VERTICES - 1);
    header[18:13] = 6'(DROP_TRIANGLES - 1);
    header[23:19] = 5'(DROP_STREAM_BEATS - 1);
    beat_memory[first] = header;

    // Directory rows
    for (int number = 0; number < 16; number++) begin
      row = '0;
      for (int k = 0; k < 4 + unroll_guard; k++) begin
        int triangle;
        triangle = 4 * number + k;
        if (triangle < DROP_TRIANGLES) begin
          row[18 * k +: 18] = 18'(vertex_triple(drop_corner[triangle][0], drop_corner[triangle][1],
                                                drop_corner[triangle][2]));
        end
      end
      if (number < 2) begin
        row[83:72] = 12'(drop_offset[number]);
        row[88:84] = 5'(drop_width[number][0]);
        row[93:89] = 5'(drop_width[number][1]);
        row[98:94] = 5'(drop_width[number][2]);
      end
      beat_memory[first + 1 + number] = row;
    end

    // Stream: a raw anchor, then each vertex from the references i - 1, i / 2 and (i - 1) / 2 plus a small delta
    for (int beat = 17; beat < beats; beat++) begin
      beat_memory[first + beat] = '0;
    end
    for (int group = 0; group < 2 + unroll_guard; group++) begin
      int stride;
      stride = 9 + drop_width[group][0] + drop_width[group][1] + drop_width[group][2];
      for (int axis = 0; axis < 3 + unroll_guard; axis++) begin
        drop_value[8 * group][axis] = 16'(1000 * (axis + 1) + 37 * group + base);
        drop_bits(first, drop_offset[group] + 16 * axis, 16, int'(drop_value[8 * group][axis]));
      end
      for (int index = 1; index < 8 + unroll_guard; index++) begin
        int position;
        int a;
        int b;
        int c;
        int delta [3];
        position = drop_offset[group] + 48 + (index - 1) * stride;
        a = index - 1;
        b = index / 2;
        c = (index - 1) / 2;
        delta[0] = (index + 3 * group) % 7 + 1;
        delta[1] = -((index + group) % 5) - 1;
        delta[2] = (3 * index + group) % 9 - 4;
        drop_bits(first, position, 3, a);
        drop_bits(first, position + 3, 3, b);
        drop_bits(first, position + 6, 3, c);
        position += 9;
        for (int axis = 0; axis < 3 + unroll_guard; axis++) begin
          drop_bits(first, position, drop_width[group][axis], delta[axis]);
          position += drop_width[group][axis];
          drop_value[8 * group + index][axis] = 16'(int'(drop_value[8 * group + a][axis]) +
                                                    int'(drop_value[8 * group + b][axis]) -
                                                    int'(drop_value[8 * group + c][axis]) + delta[axis]);
        end
      end
    end

    packet_first[packet] = first;
    packet_beats[packet] = beats;
    packet_slot[packet] = slot;
    packet_cause[packet] = 0;
    packet_content[packet] = drop_content;
    content_packet[drop_content] = packet;
    built_vertices[drop_content - CONTENTS] = DROP_VERTICES;
    built_triangles[drop_content - CONTENTS] = DROP_TRIANGLES;
    built_expect[drop_content - CONTENTS] = {1'b1, 288'b0};
    return packet;
  endfunction

  function automatic logic [288:0] drop_expect(int triangle);
    logic [288:0] expected;
    expected = '0;
    for (int corner = 0; corner < 3 + unroll_guard; corner++) begin
      for (int axis = 0; axis < 3 + unroll_guard; axis++) begin
        expected[96 * corner + 32 * axis +: 32] = whole_to_float(int'(drop_value[drop_corner[triangle][corner]][axis]));
      end
    end
    return expected;
  endfunction

  // Send one hit alone and give the walks it started. A built cluster has one expected triangle, so it is set to
  // the hit's own before the hit is sent. At an alignment of 0 to 5 the hit is sent so that it transfers at an
  // edge with that remainder modulo 6.
  task automatic drop_hit(input int slot, input int triangle, input int mark, input int tag, input int alignment,
                          output int walks);
    int walks_before;
    int walks_after;
    read_counter(WALK_COUNT, walks_before);
    built_expect[drop_content - CONTENTS] = drop_expect(triangle);
    if (alignment >= 0) begin
      do begin
        @(posedge clk);
      end while ((cycle + 1) % DROP_SHIFTS != alignment);
    end
    hit(slot, triangle, mark, tag, 0);
    drain("memo drop hit");
    read_counter(WALK_COUNT, walks_after);
    walks = walks_after - walks_before;
  endtask

  task automatic test_memo_drop();
    int slot;
    int dropped_count [2];
    bit residue_seen [DROP_SHIFTS];
    int vertex [2] = '{DROP_VERTEX_A, DROP_VERTEX_B};
    int probe [2] = '{DROP_PROBE_A, DROP_PROBE_B};

    slot = 9;
    dropped_count = '{0, 0};
    for (int residue = 0; residue < DROP_SHIFTS + unroll_guard; residue++) begin
      residue_seen[residue] = 1'b0;
    end
    edge_log_on = 1'b1;
    hit_edge_by_tag.delete();
    triangle_edge_by_tag.delete();

    for (int shift = 0; shift < DROP_SHIFTS + unroll_guard; shift++) begin
      int walks;
      int walked [2];
      int tag;
      int residue;
      int settle_walks;
      int dropped;

      // Fill a fresh copy of the cluster, so a vertex left from the previous round reads as a wrong value
      tag = 16'h4d00 + 16 * shift;
      fill(drop_packet(slot, 50 * shift));
      drain("memo drop cluster");

      // Walk group 0 up to vertex 6 in lane 0's engine and group 1 up to vertex 10 in lane 1's, one walk at a
      // time. A lone walk on an idle block meets no other write and no read on its banks, so it keeps every
      // vertex, and the same hit again must start no walk.
      drop_hit(slot, DROP_WARM_A, 0, tag, -1, walks);
      if (walks != 1) begin
        fail($sformatf("round %0d: warming vertices 0 to 6 started %0d walks, not 1", shift, walks));
      end
      drop_hit(slot, DROP_WARM_A, 0, tag + 11, -1, walks);
      if (walks != 0) begin
        fail($sformatf("round %0d: a lone walk of vertices 0 to 6 lost a memo write, the same hit started %0d walks",
                       shift, walks));
      end
      drop_hit(slot, DROP_WARM_B, 0, tag + 1, -1, walks);
      if (walks != 1) begin
        fail($sformatf("round %0d: warming vertices 8 to 10 started %0d walks, not 1", shift, walks));
      end
      drop_hit(slot, DROP_WARM_B, 0, tag + 12, -1, walks);
      if (walks != 0) begin
        fail($sformatf("round %0d: a lone walk of vertices 8 to 10 lost a memo write, the same hit started %0d walks",
                       shift, walks));
      end

      // Start both walks from one hit, one edge later in every round
      drop_hit(slot, DROP_MAIN, 0, tag + 2, shift, walks);
      if (!hit_edge_by_tag.exists(tag + 2)) begin
        fail($sformatf("round %0d: the hit on vertices 7 and 11 left no edge", shift));
        continue;
      end
      residue = int'(hit_edge_by_tag[tag + 2] % DROP_SHIFTS);
      residue_seen[residue] = 1'b1;
      if (walks != 2) begin
        fail($sformatf("round %0d: the hit on vertices 7 and 11 started %0d walks, not one in each group", shift,
                       walks));
      end

      // Hit each vertex alone beside two valid ones, and see which one walks again
      for (int side = 0; side < 2 + unroll_guard; side++) begin
        drop_hit(slot, probe[side], 0, tag + 3 + side, -1, walked[side]);
      end
      note($sformatf("round %0d: hit at edge %0d (remainder %0d), then vertex 7 walked %0d times and vertex 11 %0d times",
                     shift, hit_edge_by_tag[tag + 2], residue, walked[0], walked[1]));
      dropped = -1;
      // The windows are laid out for the stream order at two lanes, so other lane counts may miss the collision
      if (walked[0] + walked[1] == 0 && lanes == 2) begin
        fail($sformatf("round %0d: neither vertex 7 nor vertex 11 walked again, so the case did not produce a collision of their memo writes",
                       shift));
      end
      else if (walked[0] + walked[1] == 0) begin
        note($sformatf("round %0d: no collision at %0d lanes, so this round checks no dropped write", shift, lanes));
      end
      else if (walked[0] > 1 || walked[1] > 1 || walked[0] + walked[1] != 1) begin
        fail($sformatf("round %0d: vertex 7 walked %0d times and vertex 11 %0d times again, but exactly one of the two colliding writes must be dropped",
                       shift, walked[0], walked[1]));
      end
      else begin
        dropped = (walked[0] == 1) ? 0 : 1;
        dropped_count[dropped]++;
        note($sformatf("round %0d: the write of vertex %0d was dropped", shift, vertex[dropped]));
      end

      // Hit every triangle until a pass starts no walk
      settle_walks = 1;
      for (int pass = 0; pass < 4 + unroll_guard && settle_walks != 0; pass++) begin
        settle_walks = 0;
        for (int triangle = 0; triangle < DROP_TRIANGLES; triangle++) begin
          drop_hit(slot, triangle, 0, tag + 5 + triangle, -1, walks);
          settle_walks += walks;
        end
      end
      if (settle_walks != 0) begin
        fail($sformatf("round %0d: four passes over the cluster still started walks", shift));
      end

      // Time the dropped vertex's hit, now a memo hit in three distinct banks
      if (dropped >= 0) begin
        drop_hit(slot, probe[dropped], TIMED, tag + 10, -1, walks);
        if (walks != 0) begin
          fail($sformatf("round %0d: vertex %0d still walked after the memo had settled", shift, vertex[dropped]));
        end
        if (triangle_edge_by_tag.exists(tag + 10) && hit_edge_by_tag.exists(tag + 10)) begin
          note($sformatf("round %0d: vertex %0d read from the memo, triangle %0d edges after its hit", shift,
                         vertex[dropped], triangle_edge_by_tag[tag + 10] - hit_edge_by_tag[tag + 10]));
        end
        else begin
          fail($sformatf("round %0d: the timed hit on vertex %0d left no edges", shift, vertex[dropped]));
        end
      end
    end
    edge_log_on = 1'b0;

    // Every phase of the rotating orders
    for (int residue = 0; residue < DROP_SHIFTS + unroll_guard; residue++) begin
      if (!residue_seen[residue]) begin
        fail($sformatf("no round sent its hit at an edge with remainder %0d modulo %0d", residue, DROP_SHIFTS));
      end
    end
    // Report which writes were kept without judging it, because the interface leaves that to the memo
    note($sformatf("write of vertex 7 dropped in %0d rounds, of vertex 11 in %0d", dropped_count[0],
                   dropped_count[1]));
    if (dropped_count[0] + dropped_count[1] == 0) begin
      fail("no round produced a collision of the two memo writes");
    end
    check_counters("end of the memo drop run");
  endtask
