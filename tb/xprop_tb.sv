// Four-state reset testbench
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS = 1.0;
  localparam real CFG_CLK_NS = 4.0;
  localparam int RESET_NS = 64;
  localparam int CHECKED_RESET_NS = 16;
  localparam int RUN_CYCLES = 600;
  localparam int WAIT_CYCLES = 2000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic hit_valid = 1'b0;
  logic [3:0] hit_slot = '0;
  logic [5:0] hit_triangle = '0;
  logic [15:0] hit_tag = '0;
  logic fill_tvalid = 1'b0;
  logic [127:0] fill_tdata = '0;
  logic fill_tlast = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic tri_ready = 1'b1;
  logic [257:0] ray_state_in = '0;
  logic [8:0] scan_in = '0;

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
  wire [8:0] scan_out;

  mattock_cvd dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_slot(hit_slot),
    .hit_triangle(hit_triangle),
    .hit_tag(hit_tag),
    .fill_tvalid(fill_tvalid),
    .fill_tready(fill_tready),
    .fill_tdata(fill_tdata),
    .fill_tlast(fill_tlast),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .tri_tag(tri_tag),
    .tri_slot(tri_slot),
    .tri_triangle(tri_triangle),
    .tri_error(tri_error),
    .ray_state_in(ray_state_in),
    .ray_state_out(ray_state_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the configuration clock off the core clock's edges, since the two are asynchronous
  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #0.37;
    forever #(CFG_CLK_NS / 2) cfg_clk = ~cfg_clk;
  end

  // Watch the control outputs from the end of the reset on
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"hit_ready", "fill_tready", "tri_valid", "reg_ack", "tri_error while tri_valid"};
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int samples;
  bit watching = 1'b0;
  logic [OUTPUTS-1:0] values;

  always @(negedge clk) begin
    if (watching) begin
      values = {tri_valid === 1'b1 ? tri_error : 1'b0, reg_ack, tri_valid, fill_tready, hit_ready};
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (values[index] !== 1'b0 && values[index] !== 1'b1) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  end

  int failures;
  int waited;
  int triangles;
  bit hit_sent;
  bit read_done;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
    end
    samples = 0;
    failures = 0;

    // Hold both resets, then release them
    $display("xprop: both resets low for %0d ns", RESET_NS);
    #(RESET_NS - CHECKED_RESET_NS);
    watching = 1'b1;
    #(CHECKED_RESET_NS);
    @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("xprop: resets released at %0t", $time);

    // Read the ID register through the register port
    repeat (4) @(negedge cfg_clk);
    reg_addr = 8'h00;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    read_done = reg_ack === 1'b1;
    reg_req = 1'b0;
    $display("xprop: register read %s after %0d cycles, ID %h", read_done ? "acknowledged" : "not acknowledged", waited, reg_rdata);
    while (reg_ack === 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end

    // Send a hit to a slot that was never filled, which must come back with tri_error
    @(negedge clk);
    hit_valid = 1'b1;
    hit_slot = 4'd3;
    hit_triangle = 6'd5;
    hit_tag = 16'h1234;
    waited = 0;
    hit_sent = 1'b0;
    while (!hit_sent && waited < WAIT_CYCLES) begin
      @(posedge clk);
      hit_sent = hit_ready === 1'b1;
      @(negedge clk);
      waited++;
    end
    hit_valid = 1'b0;
    $display("xprop: hit %s after %0d cycles", hit_sent ? "accepted" : "not accepted", waited);

    // Run on and count the triangles
    triangles = 0;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (tri_valid === 1'b1 && tri_ready === 1'b1) begin
        triangles++;
        $display("xprop: triangle tag %h error %b", tri_tag, tri_error);
      end
    end
    watching = 1'b0;

    // Report each output
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS %s: known in all %0d samples", names[index], samples);
      end
      else begin
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0t", names[index], unknown[index], samples, first_unknown[index]);
        failures++;
      end
    end
    if (read_done) begin
      $display("PASS register read: acknowledged");
    end
    else begin
      $display("FAIL register read: no acknowledge");
      failures++;
    end
    if (hit_sent && triangles == 1) begin
      $display("PASS hit: one triangle returned");
    end
    else begin
      $display("FAIL hit: %s, %0d triangles returned", hit_sent ? "accepted" : "not accepted", triangles);
      failures++;
    end
    if (failures) begin
      $display("XPROP FAIL: %0d items", failures);
      $error("four-state check failed");
    end
    else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $display("XPROP FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
