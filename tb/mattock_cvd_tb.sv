// Mattock-CVD top-level testbench

`timescale 1ns/1ps

module mattock_cvd_tb;

  // Case store sizes
  localparam int SET_COUNT = 6;
  localparam int SET_BEATS = 2048;
  localparam int SET_PACKETS = 64;
  localparam int SCRATCH_BEATS = 20480;
  localparam int BEAT_SPACE = SET_COUNT * SET_BEATS + SCRATCH_BEATS;
  localparam int MAX_PACKETS = SET_COUNT * SET_PACKETS + 2048;
  localparam int CONTENTS = SET_COUNT * 16;
  localparam int BUILT = 1024;
  localparam int NO_CONTENT = -1;

  // Case sets in the order the model applies them
  localparam int BASE = 0;
  localparam int REFILL = 1;
  localparam int ERRORS = 2;
  localparam int LIMITS = 3;
  localparam int MALFORMED = 4;
  localparam int RANDOM = 5;

  // Bench limits
  localparam int LATENCY_LIMIT = 8;
  localparam int LATENCY_LIMIT_WIDE = 7;
  localparam int ARBITRATION_LIMIT = 200;
  localparam int STARVE_LIMIT = 100;
  localparam int PLANNED_RANDOM_RATE = 950;
  localparam int CORE_RESET_EDGES = 5;
  localparam int CFG_RESET_EDGES = 5;
  localparam int CORE_RESET_CFG_EDGES = 7;

  // The bridge runs from the third cfg_clk edge after cfg_rst_n rises, then takes two fresh acknowledge
  // samples before a request starts, and reg_ack rises three or more edges after the start
  localparam int CFG_RELEASE_ACK_EDGES = 8;

  // Hit marks: bit 0 asks for the latency limit, bits 7:1 name a phase. Hits of PROMPT_PHASE are conflict-free
  // memo hits that the port lets through in their nominal cycle while it starves the others.
  localparam int TIMED = 1;
  localparam int PHASES = 16;
  localparam int PROMPT_PHASE = 13;

  // Register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] FILL_ERROR = 8'h08;
  localparam logic [7:0] SCRATCH = 8'h0C;
  localparam logic [7:0] HIT_COUNT = 8'h10;
  localparam logic [7:0] TRIANGLE_COUNT = 8'h14;
  localparam logic [7:0] ERROR_COUNT = 8'h18;
  localparam logic [7:0] WALK_COUNT = 8'h1C;
  localparam logic [7:0] FILL_COUNT = 8'h20;
  localparam logic [7:0] FILL_ERROR_COUNT = 8'h24;
  localparam logic [7:0] METAL_REV = 8'h28;

  // Error classes of a hit
  localparam int CLASS_NONE = 0;
  localparam int CLASS_INVALID_SLOT = 1;
  localparam int CLASS_TRIANGLE_COUNT = 2;
  localparam int CLASS_VERTEX_COUNT = 3;
  localparam int CLASS_REFERENCE = 4;
  localparam int CLASS_PROPAGATED = 5;
  localparam int CLASS_RANGE = 6;
  localparam int CLASSES = 7;

  string set_name [SET_COUNT] = '{"base", "refill", "errors", "limits", "malformed", "random"};
  string class_name [CLASSES] = '{"no error", "invalid slot", "triangle beyond count", "vertex beyond count",
                                  "reference at or above its index", "error through a reference",
                                  "value out of range"};

  // Clocks
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Drive inputs a quarter period after the edge, because Verilator gives a process's assignment at the edge
  // itself to the flip-flops of that edge
  real drive_delay = 0.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      period_ns = 1.0;
    end
    drive_delay = period_ns / 4.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Offset the configuration clock so its edges never meet the core's
  initial begin
    #0.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // Ports
  logic         hit_valid = 1'b0;
  logic         hit_ready;
  logic [3:0]   hit_slot = '0;
  logic [5:0]   hit_triangle = '0;
  logic [15:0]  hit_tag = '0;
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [127:0] fill_tdata = '0;
  logic         fill_tlast = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         tri_valid;
  logic         tri_ready = 1'b1;
  logic [287:0] tri_data;
  logic [15:0]  tri_tag;
  logic [3:0]   tri_slot;
  logic [5:0]   tri_triangle;
  logic         tri_error;
  logic [257:0] ray_state_in = '0;
  logic [257:0] ray_state_out;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  mattock_cvd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_slot      (hit_slot),
    .hit_triangle  (hit_triangle),
    .hit_tag       (hit_tag),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .fill_tdata    (fill_tdata),
    .fill_tlast    (fill_tlast),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tri_valid     (tri_valid),
    .tri_ready     (tri_ready),
    .tri_data      (tri_data),
    .tri_tag       (tri_tag),
    .tri_slot      (tri_slot),
    .tri_triangle  (tri_triangle),
    .tri_error     (tri_error),
    .ray_state_in  (ray_state_in),
    .ray_state_out (ray_state_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Loop bounds are variables, and short ones carry unroll_guard (always zero), because Verilator copies the
  // body of every short constant loop and the bench then takes minutes to compile
  int slot_total = 16;
  int triangle_total = 64;
  int unroll_guard = 0;

  // Run state
  string test_name = "";
  longint cycle = 0;
  int error_count = 0;
  bit checks_live = 1'b0;
  logic [31:0] random_state = 32'h2545_f491;
  int lanes = 3;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Draw from a xorshift generator so that every run repeats exactly
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Cases from the reference model

  string case_folder = "tests/cases";
  logic [127:0] beat_memory [BEAT_SPACE];
  logic [47:0]  index_memory [SET_COUNT * SET_PACKETS];
  logic [123:0] slot_memory [CONTENTS];
  logic [291:0] expect_memory [SET_COUNT * 1024];

  int packet_first [MAX_PACKETS];
  int packet_beats [MAX_PACKETS];
  int packet_slot [MAX_PACKETS];
  int packet_cause [MAX_PACKETS];
  int packet_content [MAX_PACKETS];
  int packet_count = 0;
  int set_first_packet [SET_COUNT];
  int set_packet_count [SET_COUNT];
  int content_packet [CONTENTS + BUILT];
  logic [288:0] built_expect [BUILT];
  int built_vertices [BUILT];
  int built_triangles [BUILT];
  int built_count = 0;
  int scratch_next = SET_COUNT * SET_BEATS;

  task automatic load_cases();
    string path;
    if ($value$plusargs("cases=%s", case_folder)) begin
      note($sformatf("cases from %s", case_folder));
    end
    for (int line = 0; line < SET_COUNT * SET_PACKETS; line++) begin
      index_memory[line] = '1;
    end
    for (int content = 0; content < CONTENTS + BUILT; content++) begin
      content_packet[content] = NO_CONTENT;
    end
    for (int set = 0; set < SET_COUNT; set++) begin
      path = {case_folder, "/", set_name[set], "_packets.hex"};
      $readmemh(path, beat_memory, set * SET_BEATS);
      path = {case_folder, "/", set_name[set], "_index.hex"};
      $readmemh(path, index_memory, set * SET_PACKETS);
      path = {case_folder, "/", set_name[set], "_slots.hex"};
      $readmemh(path, slot_memory, set * 16);
      path = {case_folder, "/", set_name[set], "_expect.hex"};
      $readmemh(path, expect_memory, set * 1024);
      set_first_packet[set] = packet_count;
      set_packet_count[set] = 0;
      for (int number = 0; number < SET_PACKETS; number++) begin
        logic [47:0] line;
        line = index_memory[set * SET_PACKETS + number];
        if (line === '1) begin
          break;
        end
        if ($isunknown(line) || int'(line[47:32]) + int'(line[31:16]) > SET_BEATS) begin
          fail($sformatf("index line %0d of set %s is unreadable", number, set_name[set]));
          break;
        end
        packet_first[packet_count] = set * SET_BEATS + int'(line[47:32]);
        packet_beats[packet_count] = int'(line[31:16]);
        packet_slot[packet_count] = int'(line[11:8]);
        packet_cause[packet_count] = int'(line[7:0]);
        packet_content[packet_count] = NO_CONTENT;
        packet_count++;
        set_packet_count[set]++;
      end
      if (set_packet_count[set] == 0) begin
        fail($sformatf("set %s has no packets", set_name[set]));
      end

      // Give each slot's last packet of the set the content that the set's expect file shows
      for (int slot = 0; slot < 16; slot++) begin
        for (int number = set_packet_count[set] - 1; number >= 0; number--) begin
          int packet;
          packet = set_first_packet[set] + number;
          if (packet_slot[packet] == slot) begin
            if (packet_cause[packet] == 0) begin
              packet_content[packet] = set * 16 + slot;
              content_packet[set * 16 + slot] = packet;
              if (slot_memory[set * 16 + slot][123:120] != 4'h1) begin
                fail($sformatf("set %s: slot %0d is not valid after its passing packet", set_name[set], slot));
              end
            end
            break;
          end
        end
      end
    end
    note($sformatf("loaded %0d packets in %0d sets", packet_count, SET_COUNT));
  endtask

  function automatic int content_set(int content);
    return content / 16;
  endfunction

  // Contents from CONTENTS on are packets that the bench builds, whose good triangles all decode alike
  function automatic int content_vertex_count(int content);
    return (content >= CONTENTS) ? built_vertices[content - CONTENTS] : int'(slot_memory[content][119:112]);
  endfunction

  function automatic int content_triangle_count(int content);
    return (content >= CONTENTS) ? built_triangles[content - CONTENTS] : int'(slot_memory[content][111:104]);
  endfunction

  function automatic logic [288:0] content_expect(int content, int triangle);
    if (content >= CONTENTS) begin
      if (triangle >= built_triangles[content - CONTENTS]) begin
        return {1'b1, 288'b0};
      end
      for (int corner = 0; corner < 3 + unroll_guard; corner++) begin
        if (triangle_vertex(content, triangle, corner) >= built_vertices[content - CONTENTS]) begin
          return {1'b1, 288'b0};
        end
      end
      return built_expect[content - CONTENTS];
    end
    return expect_memory[(content / 16) * 1024 + (content % 16) * 64 + triangle][288:0];
  endfunction

  function automatic int triangle_vertex(int content, int triangle, int corner);
    logic [127:0] row;
    row = beat_memory[packet_first[content_packet[content]] + 1 + triangle / 4];
    return int'(row[18 * (triangle % 4) + 6 * corner +: 6]);
  endfunction

  function automatic bit distinct_banks(int content, int triangle);
    int v0, v1, v2;
    v0 = triangle_vertex(content, triangle, 0) % 4;
    v1 = triangle_vertex(content, triangle, 1) % 4;
    v2 = triangle_vertex(content, triangle, 2) % 4;
    return v0 != v1 && v1 != v2 && v0 != v2;
  endfunction

  function automatic int triangle_group_mask(int content, int triangle);
    int mask;
    mask = 0;
    for (int corner = 0; corner < 3; corner++) begin
      mask |= 1 << (triangle_vertex(content, triangle, corner) / 8);
    end
    return mask;
  endfunction

  // Read stream bits of a content's packet, zero past its last beat
  function automatic int stream_bits(int content, int position, int width);
    int packet;
    int value;
    packet = content_packet[content];
    value = 0;
    for (int bit_number = 0; bit_number < width; bit_number++) begin
      int at;
      int beat;
      at = position + bit_number;
      beat = 17 + at / 128;
      if (beat < packet_beats[packet] && beat_memory[packet_first[packet] + beat][at % 128]) begin
        value |= 1 << bit_number;
      end
    end
    return value;
  endfunction

  // Reference faults of one vertex: 0 none, 1 its own reference, 2 through a reference
  function automatic int reference_fault(int content, int vertex);
    logic [127:0] row;
    int offset;
    int record_bits;
    int fault [8];
    row = beat_memory[packet_first[content_packet[content]] + 1 + vertex / 8];
    offset = int'(row[83:72]);
    record_bits = 9 + int'(row[88:84]) + int'(row[93:89]) + int'(row[98:94]);
    fault[0] = 0;
    for (int index = 1; index <= vertex % 8; index++) begin
      int position;
      int reference [3];
      position = offset + 48 + (index - 1) * record_bits;
      fault[index] = 0;
      for (int k = 0; k < 3; k++) begin
        reference[k] = stream_bits(content, position + 3 * k, 3);
        if (reference[k] >= index) begin
          fault[index] = 1;
        end
      end
      if (fault[index] == 0) begin
        for (int k = 0; k < 3; k++) begin
          if (fault[reference[k]] != 0) begin
            fault[index] = 2;
          end
        end
      end
    end
    return fault[vertex % 8];
  endfunction

  function automatic int error_class(int content, int triangle);
    int worst;
    if (content == NO_CONTENT) begin
      return CLASS_INVALID_SLOT;
    end
    if (triangle >= content_triangle_count(content)) begin
      return CLASS_TRIANGLE_COUNT;
    end
    for (int corner = 0; corner < 3; corner++) begin
      if (triangle_vertex(content, triangle, corner) >= content_vertex_count(content)) begin
        return CLASS_VERTEX_COUNT;
      end
    end
    if (content_expect(content, triangle)[288] == 1'b0) begin
      return CLASS_NONE;
    end
    worst = 0;
    for (int corner = 0; corner < 3; corner++) begin
      int fault;
      fault = reference_fault(content, triangle_vertex(content, triangle, corner));
      if (fault == 1 || (fault == 2 && worst == 0)) begin
        worst = fault;
      end
    end
    return worst == 1 ? CLASS_REFERENCE : worst == 2 ? CLASS_PROPAGATED : CLASS_RANGE;
  endfunction

  // Copy a packet into the scratch area so that a test may change it
  function automatic int copy_packet(int source, int beats);
    int packet;
    packet = packet_count;
    if (packet >= MAX_PACKETS || scratch_next + beats > BEAT_SPACE) begin
      fail("scratch packet space exhausted");
      return source;
    end
    packet_count++;
    packet_first[packet] = scratch_next;
    packet_beats[packet] = beats;
    packet_slot[packet] = packet_slot[source];
    packet_cause[packet] = packet_cause[source];
    packet_content[packet] = packet_content[source];
    for (int beat = 0; beat < beats; beat++) begin
      beat_memory[scratch_next + beat] = (beat < packet_beats[source]) ? beat_memory[packet_first[source] + beat] : '0;
    end
    scratch_next += beats;
    return packet;
  endfunction

  // Copy of a packet with its header pointed at another slot
  function automatic int retarget(int source, int slot);
    int packet;
    packet = copy_packet(source, packet_beats[source]);
    beat_memory[packet_first[packet]][6:3] = 4'(slot);
    packet_slot[packet] = slot;
    return packet;
  endfunction

  function automatic int packet_for_slot(int content, int slot);
    return retarget(content_packet[content], slot);
  endfunction

  // ---------------------------------------------------------------------------
  // Visible slot state, as the rules at the ports define it

  int slot_content [16];
  bit slot_filling [16];
  int fill_open_packet = -1;
  int fill_open_slot = 0;

  function automatic logic [288:0] expected_triangle(int slot, int triangle);
    if (slot_filling[slot] || slot_content[slot] == NO_CONTENT) begin
      return {1'b1, 288'b0};
    end
    return content_expect(slot_content[slot], triangle);
  endfunction

  function automatic int hit_class(int slot, int triangle);
    return slot_filling[slot] ? CLASS_INVALID_SLOT : error_class(slot_content[slot], triangle);
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard

  // Driven beside each hit and fill beat, for the monitor
  logic [7:0] hit_side_mark = '0;
  int fill_side_packet = 0;
  int fill_side_beat = 0;

  typedef struct {
    logic [15:0]  tag;
    logic [3:0]   slot;
    logic [5:0]   triangle;
    logic         error;
    logic [287:0] data;
    longint       cycle;
    int           mark;
    int           order;
    int           content;
  } pending_t;

  pending_t outstanding [$];
  int hit_order = 0;
  int reordered = 0;
  int latency_violations = 0;
  int largest_timed_latency = 0;
  int phase_count [PHASES];
  longint phase_first [PHASES];
  longint phase_last [PHASES];
  int phase_largest_latency [PHASES];
  longint phase_hit_cycle [PHASES];
  longint phase_transfer_cycle [PHASES];
  int class_count [CLASSES];
  int slowest_completion = 0;
  longint slot_tlast_cycle [16];
  bit slot_fresh [16];
  int first_hit_after_fill [$];
  int hits_during_fill = 0;
  int in_flight_at_header = 0;
  bit hits_after_fill = 1'b0;

  // Transfer edges by tag, kept while a run times triangles against the specification
  bit edge_log_on = 1'b0;
  longint hit_edge_by_tag [int];
  longint triangle_edge_by_tag [int];

  // Mirrors of the counters, since their last clear
  int count_hits = 0;
  int count_triangles = 0;
  int count_error_triangles = 0;
  int count_fills = 0;
  int count_fill_errors = 0;
  int fill_error_cause = 0;

  function automatic void clear_phases();
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_count[phase] = 0;
      phase_first[phase] = 0;
      phase_last[phase] = 0;
      phase_largest_latency[phase] = 0;
    end
    for (int number = 0; number < CLASSES; number++) begin
      class_count[number] = 0;
    end
  endfunction

  function automatic string describe(pending_t entry);
    return $sformatf("hit tag %04h slot %0d triangle %0d taken at cycle %0d", entry.tag, entry.slot, entry.triangle,
                     entry.cycle);
  endfunction

  function automatic string difference(logic [288:0] expected, logic [288:0] got);
    string text;
    text = $sformatf("error %0b/%0b", expected[288], got[288]);
    for (int word = 0; word < 9; word++) begin
      if (expected[32 * word +: 32] !== got[32 * word +: 32]) begin
        text = {text, $sformatf(", vertex %0d axis %0d expected %08h got %08h", word / 3, word % 3,
                                expected[32 * word +: 32], got[32 * word +: 32])};
      end
    end
    return text;
  endfunction

  function automatic void take_hit();
    pending_t entry;
    logic [288:0] expected;
    int slot;
    slot = int'(hit_slot);
    expected = expected_triangle(slot, int'(hit_triangle));
    entry.tag = hit_tag;
    entry.slot = hit_slot;
    entry.triangle = hit_triangle;
    entry.error = expected[288];
    entry.data = expected[287:0];
    entry.cycle = cycle;
    entry.mark = int'(hit_side_mark);
    entry.order = hit_order++;
    entry.content = slot_filling[slot] ? NO_CONTENT : slot_content[slot];
    outstanding.push_back(entry);
    if (slot_filling[slot]) begin
      hits_during_fill++;
    end
    else if (slot_fresh[slot]) begin
      first_hit_after_fill.push_back(int'(cycle - slot_tlast_cycle[slot]));
      slot_fresh[slot] = 1'b0;
    end
    count_hits++;
    class_count[hit_class(slot, int'(hit_triangle))]++;
    if (edge_log_on) begin
      hit_edge_by_tag[int'(hit_tag)] = cycle;
    end
  endfunction

  // Edges from a conflict-free memo hit to its triangle: 8 at two lanes, 7 at three and four
  function automatic int latency_limit();
    return (lanes == 2) ? LATENCY_LIMIT : LATENCY_LIMIT_WIDE;
  endfunction

  function automatic void take_triangle();
    logic [288:0] got;
    int found;
    int keyed;
    int latency;
    int phase;
    got = {tri_error, tri_data};
    count_triangles++;
    if (tri_error) begin
      count_error_triangles++;
      if (tri_data != '0) begin
        fail($sformatf("tri_data not zero with tri_error high, tag %04h slot %0d triangle %0d", tri_tag, tri_slot,
                       tri_triangle));
      end
    end
    found = -1;
    keyed = -1;
    foreach (outstanding[index]) begin
      if (outstanding[index].tag == tri_tag && outstanding[index].slot == tri_slot &&
          outstanding[index].triangle == tri_triangle) begin
        if (keyed < 0) begin
          keyed = index;
        end
        if ({outstanding[index].error, outstanding[index].data} === got) begin
          found = index;
          break;
        end
      end
    end
    if (found < 0 && keyed < 0) begin
      fail($sformatf("unexpected triangle tag %04h slot %0d triangle %0d error %0b", tri_tag, tri_slot, tri_triangle,
                     tri_error));
      return;
    end
    if (found < 0) begin
      fail($sformatf("wrong triangle for %s: %s", describe(outstanding[keyed]),
                     difference({outstanding[keyed].error, outstanding[keyed].data}, got)));
      found = keyed;
    end
    for (int index = 0; index < found; index++) begin
      if (outstanding[index].order < outstanding[found].order) begin
        reordered++;
        break;
      end
    end
    latency = int'(cycle - outstanding[found].cycle);
    phase = outstanding[found].mark >> 1;
    if (latency > slowest_completion) begin
      slowest_completion = latency;
    end
    if (outstanding[found].mark[0]) begin
      if (latency > largest_timed_latency) begin
        largest_timed_latency = latency;
      end
      if (latency > latency_limit()) begin
        latency_violations++;
        fail($sformatf("latency %0d cycles over the limit of %0d for %s", latency, latency_limit(),
                       describe(outstanding[found])));
      end
    end
    if (phase_count[phase] == 0) begin
      phase_first[phase] = cycle;
    end
    phase_count[phase]++;
    phase_last[phase] = cycle;
    if (latency > phase_largest_latency[phase]) begin
      phase_largest_latency[phase] = latency;
    end
    phase_hit_cycle[phase] = outstanding[found].cycle;
    phase_transfer_cycle[phase] = cycle;
    if (edge_log_on) begin
      triangle_edge_by_tag[int'(tri_tag)] = cycle;
    end
    outstanding.delete(found);
  endfunction

  function automatic void take_fill_beat();
    int packet;
    int slot;
    packet = fill_side_packet;
    if (fill_side_beat == 0) begin
      slot = int'(fill_tdata[6:3]);
      fill_open_packet = packet;
      fill_open_slot = slot;
      foreach (outstanding[index]) begin
        if (outstanding[index].slot == slot) begin
          in_flight_at_header++;
        end
      end
      slot_filling[slot] = 1'b1;
      slot_content[slot] = NO_CONTENT;
    end
    if (fill_tlast) begin
      slot = fill_open_slot;
      slot_filling[slot] = 1'b0;
      slot_tlast_cycle[slot] = cycle;
      slot_fresh[slot] = 1'b1;
      if (hits_after_fill) begin
        hit(slot, 0, 0, -1, 0);
      end
      if (packet_cause[packet] == 0) begin
        slot_content[slot] = packet_content[packet];
        count_fills++;
      end
      else begin
        count_fill_errors++;
        if (fill_error_cause == 0) begin
          fill_error_cause = packet_cause[packet];
        end
      end
      fill_open_packet = -1;
    end
  endfunction

  // Forget all core state once the core reset is in effect
  function automatic void core_state_cleared();
    outstanding.delete();
    for (int slot = 0; slot < 16; slot++) begin
      slot_content[slot] = NO_CONTENT;
      slot_filling[slot] = 1'b0;
    end
    fill_open_packet = -1;
    count_hits = 0;
    count_triangles = 0;
    count_error_triangles = 0;
    count_fills = 0;
    count_fill_errors = 0;
    fill_error_cause = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain monitor

  int           core_reset_edges = 0;
  logic [257:0] ray_previous = '0;
  logic [257:0] ray_before_previous = '0;
  int           ray_samples = 0;
  bit           tri_was_stalled = 1'b0;
  bit           hit_taken = 1'b0;
  bit           fill_taken = 1'b0;
  logic [314:0] tri_stalled_bundle = '0;
  longint       transfers_in_reset = 0;
  bit           reset_acted = 1'b0;
  int           history_hits [256];
  int           history_triangles [256];
  real          history_ns [256];
  bit           history_held [256];
  bit           history_prompt [256];
  longint       last_prompt_edge = 0;

  always @(posedge clk) begin
    // Check the pass-through against the input two edges back
    if (ray_samples >= 2 && ray_state_out !== ray_before_previous) begin
      fail($sformatf("ray_state_out is not ray_state_in of two cycles earlier (bits differ: %0h)",
                     ray_state_out ^ ray_before_previous));
    end
    ray_before_previous = ray_previous;
    ray_previous = ray_state_in;
    if (ray_samples < 2) begin
      ray_samples++;
    end
    for (int word = 0; word < 9; word++) begin
      ray_state_in[32 * word +: 32] <= random32();
    end

    // Judge no transfer before the first reset has acted, because the core starts from any state
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges == CORE_RESET_EDGES) begin
      core_state_cleared();
      reset_acted = 1'b1;
    end

    if (checks_live) begin
      if ($isunknown({hit_ready, fill_tready, tri_valid, scan_out})) begin
        fail("unknown value on hit_ready, fill_tready, tri_valid or scan_out");
      end
      if (tri_valid && $isunknown({tri_data, tri_tag, tri_slot, tri_triangle, tri_error})) begin
        fail("unknown value on the triangle port while tri_valid is high");
      end
    end

    if (core_reset_edges >= CORE_RESET_EDGES && (hit_ready || fill_tready || tri_valid)) begin
      transfers_in_reset++;
      fail($sformatf("core in reset but hit_ready %0b fill_tready %0b tri_valid %0b", hit_ready, fill_tready,
                     tri_valid));
    end

    // Hold the triangle port stable while it waits
    if (tri_was_stalled && rst_n) begin
      if (!tri_valid) begin
        fail("tri_valid fell before its transfer");
      end
      else if ({tri_data, tri_tag, tri_slot, tri_triangle, tri_error} !== tri_stalled_bundle) begin
        fail($sformatf("triangle port changed while tri_ready was low (tag %04h to %04h)", tri_stalled_bundle[26:11],
                       tri_tag));
      end
    end
    tri_was_stalled = tri_valid && !tri_ready;
    tri_stalled_bundle = {tri_data, tri_tag, tri_slot, tri_triangle, tri_error};

    // Triangles leave first, then hits and fill beats of the same edge are taken
    hit_taken = hit_valid && hit_ready;
    fill_taken = fill_tvalid && fill_tready;
    if (reset_acted && tri_valid && tri_ready && core_reset_edges < CORE_RESET_EDGES) begin
      take_triangle();
    end
    if (reset_acted && hit_valid && hit_ready && core_reset_edges < CORE_RESET_EDGES) begin
      take_hit();
    end
    if (reset_acted && fill_tvalid && fill_tready && core_reset_edges < CORE_RESET_EDGES) begin
      take_fill_beat();
    end
    history_hits[cycle % 256] = count_hits;
    history_triangles[cycle % 256] = count_triangles;
    history_ns[cycle % 256] = $realtime;
    history_held[cycle % 256] = tri_valid && !tri_ready;
    history_prompt[cycle % 256] = hit_taken && (int'(hit_side_mark) >> 1) == PROMPT_PHASE;
    if (history_prompt[cycle % 256]) begin
      last_prompt_edge = cycle;
    end
  end

  // Edges after edge first, up to and including edge last, at which a triangle waited at the port
  function automatic int held_edges(longint first, longint last);
    int count;
    count = 0;
    for (longint edge_number = first + 1; edge_number <= last; edge_number++) begin
      if (cycle - edge_number < 250 && edge_number < cycle) begin
        count += history_held[edge_number % 256];
      end
    end
    return count;
  endfunction

  // Counts as they stood after the last clk edge at or before a time
  function automatic int count_at(bit triangles, real time_ns);
    for (longint back = 1; back < 250 && cycle > back; back++) begin
      if (history_ns[(cycle - back) % 256] <= time_ns) begin
        return triangles ? history_triangles[(cycle - back) % 256] : history_hits[(cycle - back) % 256];
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration-domain monitor

  int  cfg_reset_edges = 0;
  int  core_reset_cfg_edges = 0;
  int  cfg_release_edges = 0;
  int  cfg_releases_judged = 0;
  bit  reg_ack_before = 1'b0;
  bit  reg_req_before = 1'b0;
  bit  cfg_rst_n_before = 1'b0;
  bit  reg_rdata_loaded = 1'b0;
  logic [31:0] reg_rdata_before = '0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;

    // Count edges from the rise of cfg_rst_n until the first acknowledge after it, which rose at the edge before
    if (!cfg_rst_n) begin
      cfg_release_edges = 0;
    end
    else if (cfg_release_edges >= 0) begin
      cfg_release_edges++;
      if (reg_ack && checks_live) begin
        note($sformatf("first reg_ack after a configuration reset rose at cfg_clk edge %0d after cfg_rst_n rose",
                       cfg_release_edges - 1));
        if (cfg_release_edges - 1 < CFG_RELEASE_ACK_EDGES) begin
          fail($sformatf("reg_ack rose at cfg_clk edge %0d after cfg_rst_n rose, before edge %0d", cfg_release_edges - 1,
                         CFG_RELEASE_ACK_EDGES));
        end
        cfg_releases_judged++;
        cfg_release_edges = -1;
      end
    end
    core_reset_cfg_edges = rst_n ? 0 : core_reset_cfg_edges + 1;
    if (checks_live && $isunknown(reg_ack)) begin
      fail("unknown value on reg_ack");
    end
    if (reg_ack && (cfg_reset_edges >= CFG_RESET_EDGES || core_reset_cfg_edges >= CORE_RESET_CFG_EDGES)) begin
      fail($sformatf("reg_ack high during a reset (cfg_rst_n %0b, rst_n %0b)", cfg_rst_n, rst_n));
    end
    // A master in reset drops its request before the bridge's own reset has passed its synchronizer, so an
    // acknowledge from that edge is not judged
    if (checks_live && cfg_rst_n_before && reg_ack && !reg_ack_before && !reg_req_before) begin
      fail("reg_ack rose with no request");
    end
    // reg_rdata is loaded only at an edge at which reg_ack rises, and holds through both resets until then
    if (checks_live && reg_rdata_loaded && reg_rdata !== reg_rdata_before && !(reg_ack && !reg_ack_before)) begin
      fail($sformatf("reg_rdata changed from %08h to %08h without an acknowledge (cfg_rst_n %0b, rst_n %0b)",
                     reg_rdata_before, reg_rdata, cfg_rst_n, rst_n));
    end
    if (reg_ack && !reg_ack_before) begin
      reg_rdata_loaded = 1'b1;
    end
    reg_rdata_before = reg_rdata;
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    cfg_rst_n_before = cfg_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Hit driver

  typedef struct {
    int slot;
    int triangle;
    int tag;
    int gap;
    int mark;
  } hit_request_t;

  hit_request_t hit_queue [$];
  hit_request_t hit_current;
  bit hit_drop = 1'b0;
  bit hit_presenting = 1'b0;
  bit hit_waiting = 1'b0;
  int hit_gap_left = 0;
  int next_tag = 1;
  int hit_gap_percent = 0;
  int hit_gap_longest = 0;

  initial begin : hit_driver
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (hit_drop) begin
        hit_queue.delete();
        hit_presenting = 1'b0;
        hit_waiting = 1'b0;
        hit_drop = 1'b0;
      end
      else begin
        if (hit_presenting && hit_taken) begin
          hit_presenting = 1'b0;
        end
        if (!hit_presenting && !hit_waiting && hit_queue.size() > 0) begin
          hit_current = hit_queue.pop_front();
          hit_gap_left = hit_current.gap;
          hit_waiting = 1'b1;
        end
        if (hit_waiting) begin
          if (hit_gap_left == 0) begin
            hit_waiting = 1'b0;
            hit_presenting = 1'b1;
            hit_slot = 4'(hit_current.slot);
            hit_triangle = 6'(hit_current.triangle);
            hit_tag = 16'(hit_current.tag);
            hit_side_mark = 8'(hit_current.mark);
          end
          else begin
            hit_gap_left--;
          end
        end
      end
      hit_valid = hit_presenting;
    end
  end

  function automatic bit hit_driver_idle();
    return !hit_presenting && !hit_waiting && hit_queue.size() == 0;
  endfunction

  function automatic int random_gap();
    if (hit_gap_percent == 0 || random_below(100) >= hit_gap_percent) begin
      return 0;
    end
    return 1 + random_below(hit_gap_longest);
  endfunction

  function automatic void hit(int slot, int triangle, int mark = 0, int tag = -1, int gap = -1);
    hit_request_t request;
    request.slot = slot;
    request.triangle = triangle;
    request.tag = (tag < 0) ? next_tag : tag;
    request.gap = (gap < 0) ? random_gap() : gap;
    request.mark = mark;
    if (tag < 0) begin
      next_tag = (next_tag + 1) & 16'hffff;
    end
    hit_queue.push_back(request);
  endfunction

  // ---------------------------------------------------------------------------
  // Fill driver

  typedef struct {
    int packet;
    int gap_percent;
    int pause_after;
  } fill_request_t;

  fill_request_t fill_queue [$];
  fill_request_t fill_current;
  bit fill_drop = 1'b0;
  bit fill_active = 1'b0;
  bit fill_presenting = 1'b0;
  bit fill_paused = 1'b0;
  bit fill_resume = 1'b0;
  int fill_beat = 0;
  int fill_gap_left = 0;

  initial begin : fill_driver
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (fill_drop) begin
        fill_queue.delete();
        fill_active = 1'b0;
        fill_presenting = 1'b0;
        fill_paused = 1'b0;
        fill_drop = 1'b0;
      end
      else begin
        if (fill_presenting && fill_taken) begin
          fill_presenting = 1'b0;
          if (fill_beat == fill_current.pause_after) begin
            fill_paused = 1'b1;
          end
          fill_beat++;
          if (fill_beat == packet_beats[fill_current.packet]) begin
            fill_active = 1'b0;
          end
          else begin
            fill_gap_left = (random_below(100) < fill_current.gap_percent) ? 1 + random_below(3) : 0;
          end
        end
        if (fill_paused && fill_resume) begin
          fill_paused = 1'b0;
          fill_resume = 1'b0;
        end
        if (!fill_active && fill_queue.size() > 0) begin
          fill_current = fill_queue.pop_front();
          fill_active = 1'b1;
          fill_beat = 0;
          fill_gap_left = (random_below(100) < fill_current.gap_percent) ? 1 + random_below(3) : 0;
        end
        if (fill_active && !fill_presenting && !fill_paused) begin
          if (fill_gap_left == 0) begin
            fill_presenting = 1'b1;
            fill_tdata = beat_memory[packet_first[fill_current.packet] + fill_beat];
            fill_tlast = (fill_beat == packet_beats[fill_current.packet] - 1);
            fill_side_packet = fill_current.packet;
            fill_side_beat = fill_beat;
          end
          else begin
            fill_gap_left--;
          end
        end
      end
      fill_tvalid = fill_presenting;
    end
  end

  function automatic bit fill_driver_idle();
    return !fill_active && fill_queue.size() == 0;
  endfunction

  function automatic void fill(int packet, int gap_percent = 0, int pause_after = -1);
    fill_request_t request;
    request.packet = packet;
    request.gap_percent = gap_percent;
    request.pause_after = pause_after;
    fill_queue.push_back(request);
  endfunction

  // ---------------------------------------------------------------------------
  // Triangle port back-pressure

  int tri_ready_percent = 100;

  // A script holds tri_ready low until a triangle is offered, then plays its values edge by edge
  bit tri_ready_scripted = 1'b0;
  bit tri_ready_script [$];
  int tri_ready_step = 0;

  // In a starving window tri_ready is high only in cycles in which a hit of PROMPT_PHASE completes on time (5
  // cycles after its edge at two lanes, 4 at three and four), so that no other triangle is picked while the
  // port advances. Once the stream of those hits has paused for 8 edges, tri_ready is high again.
  int tri_ready_starve = 0;

  always @(posedge clk) begin
    if (tri_ready_starve > 0) begin
      tri_ready_starve--;
      tri_ready <= history_prompt[(cycle - ((lanes == 2) ? 4 : 3)) % 256] || (cycle - last_prompt_edge > 8);
    end
    else if (tri_ready_scripted && tri_ready_step == 0 && !tri_valid) begin
      tri_ready <= 1'b0;
    end
    else if (tri_ready_scripted && tri_ready_step < tri_ready_script.size()) begin
      tri_ready <= tri_ready_script[tri_ready_step];
      tri_ready_step++;
    end
    else begin
      tri_ready <= (tri_ready_percent >= 100) ? 1'b1 : (random_below(100) < tri_ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Register master

  bit reg_busy = 1'b0;
  real reg_ack_seen_ns = 0.0;

  // Run one four-phase access; done stays low when a configuration reset cut it off
  task automatic reg_handshake(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] read_data, output bit done, input int limit);
    int waited;
    done = 1'b0;
    read_data = '0;
    @(posedge cfg_clk);
    #0.5;
    if (!cfg_rst_n) begin
      return;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      #0.5;
      if (!cfg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        break;
      end
      if (++waited > limit) begin
        fail($sformatf("no reg_ack for the access to %02h after %0d cycles", address, limit));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_ack_seen_ns = $realtime;
    if (!write && $isunknown(reg_rdata)) begin
      fail($sformatf("unknown reg_rdata reading %02h", address));
    end
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      #0.5;
      if (!cfg_rst_n) begin
        break;
      end
      if (!reg_ack) begin
        break;
      end
      if (++waited > limit) begin
        fail($sformatf("reg_ack stays high after the access to %02h", address));
        break;
      end
    end
    done = 1'b1;
  endtask

  // Serve the accesses of every caller in one process, so that the handshake is built once
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests [$];
  int reg_posted = 0;
  int reg_served = 0;
  logic [31:0] reg_result = '0;
  bit reg_result_done = 1'b0;

  initial begin : register_agent
    reg_request_t request;
    logic [31:0] data;
    bit done;
    forever begin
      wait (reg_posted > reg_served);
      request = reg_requests.pop_front();
      reg_handshake(request.write, request.address, request.data, data, done, 400);
      reg_result = data;
      reg_result_done = done;
      reg_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    reg_request_t request;
    int ticket;
    reg_busy = 1'b1;
    request.write = write;
    request.address = address;
    request.data = data;
    reg_requests.push_back(request);
    reg_posted++;
    ticket = reg_posted;
    wait (reg_served >= ticket);
    read_data = reg_result;
    done = reg_result_done;
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("read of %02h was not completed", address));
    end
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("write of %02h was not completed", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // Clear the counters and fill error, with no traffic running
  task automatic clear_counters();
    reg_write_word(FILL_ERROR, 32'h1);
    for (logic [7:0] address = HIT_COUNT; address <= FILL_ERROR_COUNT; address += 4) begin
      reg_write_word(address, 32'hffff_ffff);
    end
    count_hits = 0;
    count_triangles = 0;
    count_error_triangles = 0;
    count_fills = 0;
    count_fill_errors = 0;
    fill_error_cause = 0;
  endtask

  task automatic check_counters(input string what, input bit with_fills = 1'b1);
    logic [7:0] address [6];
    logic [31:0] expected [6];
    address = '{HIT_COUNT, TRIANGLE_COUNT, ERROR_COUNT, FILL_COUNT, FILL_ERROR_COUNT, FILL_ERROR};
    expected = '{32'(count_hits), 32'(count_triangles), 32'(count_error_triangles), 32'(count_fills),
                 32'(count_fill_errors), (fill_error_cause != 0) ? (32'h100 | 32'(fill_error_cause)) : 32'h0};
    for (int index = 0; index < (with_fills ? 6 : 3) + unroll_guard; index++) begin
      expect_register(address[index], expected[index], what);
    end
  endtask

  function automatic logic [15:0] valid_slots();
    logic [15:0] mask;
    for (int slot = 0; slot < slot_total; slot++) begin
      mask[slot] = !slot_filling[slot] && slot_content[slot] != NO_CONTENT;
    end
    return mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every queued access is sent and every hit has its triangle
  task automatic drain_loop(input string what, input int limit);
    int waited;
    waited = 0;
    while (!(hit_driver_idle() && fill_driver_idle() && outstanding.size() == 0)) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: still %0d hits, %0d queued hits and %0d queued packets after %0d cycles", what,
                       outstanding.size(), hit_queue.size(), fill_queue.size(), limit));
        if (outstanding.size() > 0) begin
          fail($sformatf("oldest waiting: %s", describe(outstanding[0])));
        end
        outstanding.delete();
        hit_drop = 1'b1;
        fill_drop = 1'b1;
        @(posedge clk);
        @(posedge clk);
        return;
      end
    end
    @(posedge clk);
  endtask

  // Drain from one process, so that its loop is built once
  string drain_label = "";
  int drain_limit = 0;
  int drain_posted = 0;
  int drain_served = 0;

  initial begin : drain_agent
    forever begin
      wait (drain_posted > drain_served);
      drain_loop(drain_label, drain_limit);
      drain_served++;
    end
  end

  task automatic drain(input string what, input int limit = 5000);
    int ticket;
    drain_label = what;
    drain_limit = limit;
    drain_posted++;
    ticket = drain_posted;
    wait (drain_served >= ticket);
  endtask

  // Send every packet of a set in order
  task automatic load_set(input int set, input bit compare = 1'b1);
    for (int number = 0; number < set_packet_count[set]; number++) begin
      fill(set_first_packet[set] + number);
    end
    drain({"loading set ", set_name[set]});
    if (compare) begin
      compare_slots(set);
    end
  endtask

  // Compare the visible slots with the slot state that the model gives after a set
  function automatic void compare_slots(int set, logic [15:0] which = 16'hffff);
    for (int slot = 0; slot < slot_total; slot++) begin
      logic [123:0] model;
      logic [123:0] bench;
      model = slot_memory[set * 16 + slot];
      bench = (slot_content[slot] == NO_CONTENT || slot_content[slot] >= CONTENTS) ? '0 :
              slot_memory[slot_content[slot]];
      if (which[slot] && model !== bench) begin
        fail($sformatf("after set %s slot %0d state %031h, the model has %031h", set_name[set], slot, bench, model));
      end
    end
  endfunction

  // Hit each triangle alone so that no memo write meets a busy bank
  task automatic warm(input int slot, input int first = 0, input int last = 63);
    for (int triangle = first; triangle <= last; triangle++) begin
      if (slot_content[slot] != NO_CONTENT && triangle < content_triangle_count(slot_content[slot]) &&
          !content_expect(slot_content[slot], triangle)[288]) begin
        hit(slot, triangle, 0, -1, 0);
        drain("warming the memo", 2000);
      end
    end
  endtask

  task automatic core_reset(input real low_ns);
    hit_drop = 1'b1;
    fill_drop = 1'b1;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic start_run();
    clear_phases();
    packet_count = 0;
    built_count = 0;
    scratch_next = SET_COUNT * SET_BEATS;
    next_tag = 1;
    edge_log_on = 1'b0;
    hit_edge_by_tag.delete();
    triangle_edge_by_tag.delete();
    for (int slot = 0; slot < 16; slot++) begin
      slot_content[slot] = NO_CONTENT;
      slot_filling[slot] = 1'b0;
      slot_tlast_cycle[slot] = 0;
      slot_fresh[slot] = 1'b0;
    end
    load_cases();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #40.1;
    cfg_rst_n = 1'b1;
    #3.3;
    rst_n = 1'b1;
    cycles(12);
    checks_live = 1'b1;
    begin
      logic [31:0] identity;
      reg_read(ID, identity);
      lanes = int'(identity[7:0]);
      if (identity[31:8] !== 24'h435601 || lanes < 2 || lanes > 4) begin
        fail($sformatf("ID reads %08h", identity));
        lanes = 3;
      end
      note($sformatf("ID %08h, %0d lanes", identity, lanes));
    end
  endtask

  function automatic int rate_of(int phase);
    if (phase_count[phase] == 0) begin
      return 0;
    end
    return int'((64'd1000 * phase_count[phase]) / (phase_last[phase] - phase_first[phase] + 1));
  endfunction

  function automatic int throughput_bar();
    return (lanes == 2) ? 666 : 1000;
  endfunction

  // Triangles of a slot with no error, optionally only those in distinct banks
  function automatic void good_triangles(int slot, bit distinct, ref int list [$]);
    int content;
    content = slot_content[slot];
    if (content == NO_CONTENT) begin
      return;
    end
    for (int triangle = 0; triangle < content_triangle_count(content); triangle++) begin
      if (!content_expect(content, triangle)[288] && (!distinct || distinct_banks(content, triangle))) begin
        list.push_back(slot * 64 + triangle);
      end
    end
  endfunction

  task automatic read_counter(input logic [7:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  `include "mattock_cvd_tests.svh"
  `include "memo_drop_test.svh"

  // ---------------------------------------------------------------------------
  // Run selection and watchdog

  real watchdog_ns = 80000.0;

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "miss": test_miss();
      "refill": test_refill();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "registers": test_registers();
      "random": test_random();
      "dequant": test_dequant();
      "arbitration": test_arbitration();
      "tags": test_tags();
      "bank_order": test_bank_order();
      "reset_port": test_reset_port();
      "walk_engines": test_walk_engines();
      "memo_drop": test_memo_drop();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // A run may name several tests, separated by commas. Each later test starts from both resets at the
  // clock phase of time zero, with the random sequence seeded again, so that it runs as it does alone.
  initial begin
    logic [31:0] seed;
    string tests [$];
    int first;
    seed = 32'd1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      note($sformatf("seed %0d", seed));
    end
    first = 0;
    for (int position = 0; position <= test_name.len(); position++) begin
      if (position == test_name.len() || test_name.getc(position) == 8'h2c) begin
        tests.push_back(test_name.substr(first, position - 1));
        first = position + 1;
      end
    end
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));
    foreach (tests[index]) begin
      if (index > 0) begin
        drain($sformatf("end of test %s", tests[index - 1]));
        @(negedge cfg_clk);
      end
      random_state = (seed * 32'h9e37_79b9) ^ 32'h2545_f491;
      if (random_state == 0) begin
        random_state = 32'h1;
      end
      note($sformatf("starting test %s", tests[index]));
      start_run();
      run_test(tests[index]);
    end
    drain("end of run");
    if (transfers_in_reset != 0) begin
      fail($sformatf("%0d port transfers while the core was in reset", transfers_in_reset));
    end
    finish_run();
  end

  initial begin
    #(watchdog_ns);
    $display("ERROR watchdog: the run did not finish in %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    if (error_count == 0) begin
      note($sformatf("test %s passed after %0d cycles", test_name, cycle));
      $display("BENCH PASS");
    end
    else begin
      note($sformatf("test %s: %0d errors", test_name, error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
