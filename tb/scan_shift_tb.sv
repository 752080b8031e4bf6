// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 10.0;

  // Chain lengths and inversions, traced from the netlist by the caller
  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_bits;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  wire hit_ready;
  wire fill_tready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire tri_valid;
  wire [287:0] tri_data;
  wire [15:0] tri_tag;
  wire [3:0] tri_slot;
  wire [5:0] tri_triangle;
  wire tri_error;
  wire [257:0] ray_state_out;

  mattock_cvd dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .hit_slot(4'd0),
    .hit_triangle(6'd0),
    .hit_tag(16'd0),
    .fill_tvalid(1'b0),
    .fill_tready(fill_tready),
    .fill_tdata(128'd0),
    .fill_tlast(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tri_valid(tri_valid),
    .tri_ready(1'b0),
    .tri_data(tri_data),
    .tri_tag(tri_tag),
    .tri_slot(tri_slot),
    .tri_triangle(tri_triangle),
    .tri_error(tri_error),
    .ray_state_in(258'd0),
    .ray_state_out(ray_state_out),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks in phase at the shift period
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  // Alternating bits, then a walking one and a walking zero with growing gaps, so that a chain one
  // flip-flop longer or shorter, or of the other polarity, cannot match
  function automatic bit pattern(int chain, int index);
    int position;
    int start;
    position = (index + 7 * chain) % pattern_bits;
    if (position < 16) begin
      return position[0];
    end
    start = 16;
    for (int step = 0; step < 16; step++) begin
      int gap;
      gap = step % 8 + 1;
      if (position < start + gap + 1) begin
        return (position == start) ^ (step >= 8);
      end
      start += gap + 1;
    end
    return 1'b0;
  endfunction

  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  int failed_chains;

  initial begin
    // Read the chains
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 104;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $error("missing chain length");
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL scan shift: no inversion count for chain %0d", chain);
        $error("missing chain inversion");
        $finish;
      end
      invert[chain] = value[0];
      errors[chain] = 0;
      checked[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $display("scan shift: %0d chains, longest %0d, %0d pattern bits at %.1f ns", CHAINS, longest, pattern_bits, PERIOD_NS);

    // Shift: sample scan_out and then drive scan_in in the low phase of each cycle
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = cycle - length[chain];
        if (sent >= 0 && sent < pattern_bits) begin
          logic expected;
          expected = pattern(chain, sent) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < pattern_bits) ? pattern(chain, cycle) : 1'bx;
      end
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, longest + pattern_bits);
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] == pattern_bits) begin
        $display("PASS chain %0d: %0d bits out after %0d cycles, %s", chain, checked[chain], length[chain],
                 invert[chain] ? "inverted" : "not inverted");
      end
      else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles", chain, errors[chain], checked[chain], length[chain]);
        failed_chains++;
      end
    end
    if (failed_chains) begin
      $display("SCAN SHIFT FAIL: %0d chains", failed_chains);
      $error("scan shift failed");
    end
    else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 200000);
    $display("SCAN SHIFT FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
