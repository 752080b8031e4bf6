// Register bridge across a core reset, with the two core-to-configuration crossings delayed apart
//
// The project's reset synchronizers, the register bridge and the core register file, connected as in the top
// level, with a transport delay on the bridge's copy of the core reset and on the core's acknowledge. Each
// trial raises a read of ID 1.2 ns before rst_n falls, holds it through a core reset of 60 to 63 ns and waits
// for reg_ack. The configuration clock's phase against the core clock moves by 1 ps a trial, and the reset's
// length by a core period, so that 1,000 trials place the reset's end at 1,000 points of a configuration
// period, for each pair of delays. A trial fails when reg_ack does not rise within
// 400 ns of the reset's end, when reg_rdata is not the ID at the rise, or when reg_rdata changes at an edge
// at which reg_ack does not rise. The last line is "bridge-order: PASS ..." or "bridge-order: FAIL ...".
// Times are whole picoseconds, because the simulator rounds a delay to the time unit.
`timescale 1ps/1ps

module bridge_order_tb;

  localparam int LANES = 2;
  localparam logic [31:0] ID = {16'h4356, 8'h01, 8'(LANES)};
  localparam int CLK_HALF_PS = 500;
  localparam int CFG_HALF_PS = 2000;
  localparam int PHASE_STEP_PS = 1;
  localparam int PHASES = 1000;
  localparam int PAIRS = 6;
  // Delay of the reset copy and of the acknowledge on their way to the bridge, in ps, a pair a sweep
  localparam int RESET_DELAY_PS [PAIRS] = '{0, 990, 1030, 2000, 3500, 0};
  localparam int ACK_DELAY_PS [PAIRS] = '{0, 0, 0, 0, 0, 1030};

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  int reset_delay_ps = 0;
  int ack_delay_ps = 0;
  int cfg_shift_ps = 0;

  // Clocks: the configuration clock's high phase takes the pending shift once
  always #(CLK_HALF_PS) clk = ~clk;

  always begin
    int shift_ps;
    #(CFG_HALF_PS) cfg_clk = 1'b1;
    shift_ps = cfg_shift_ps;
    cfg_shift_ps = 0;
    #(CFG_HALF_PS + shift_ps) cfg_clk = 1'b0;
  end

  // Resets, as in the top level
  logic port_rst;
  logic rst;
  logic cfg_port_rst;
  logic cfg_rst;

  cvd_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (1'b0),
    .port_rst    (port_rst),
    .rst         (rst)
  );

  cvd_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .scan_mode   (1'b0),
    .port_rst    (cfg_port_rst),
    .rst         (cfg_rst)
  );

  logic core_rst_flop;

  always_ff @(posedge clk) begin
    core_rst_flop <= port_rst;
  end

  // The two crossings, each with its own transport delay
  logic ack_level;
  logic ack_level_late = 1'b0;
  logic core_rst_late = 1'b1;

  always @(core_rst_flop) begin
    core_rst_late <= #(reset_delay_ps) core_rst_flop;
  end

  always @(ack_level) begin
    ack_level_late <= #(ack_delay_ps) ack_level;
  end

  logic        req_level;
  logic        write_held;
  logic [7:0]  addr_held;
  logic [31:0] wdata_held;
  logic [31:0] rdata_held;

  cvd_reg_bridge u_reg_bridge (
    .cfg_clk         (cfg_clk),
    .cfg_port_rst    (cfg_port_rst),
    .cfg_rst         (cfg_rst),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .req_level       (req_level),
    .write_held      (write_held),
    .addr_held       (addr_held),
    .wdata_held      (wdata_held),
    .ack_level_async (ack_level_late),
    .rdata_async     (rdata_held),
    .core_rst_async  (core_rst_late)
  );

  cvd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .req_level_async   (req_level),
    .write_held        (write_held),
    .addr_held         (addr_held),
    .wdata_held        (wdata_held),
    .ack_level         (ack_level),
    .rdata_held        (rdata_held),
    .ev_hit            (1'b0),
    .ev_triangle       (1'b0),
    .ev_error_triangle (1'b0),
    .ev_walk           (1'b0),
    .ev_fill_done      (1'b0),
    .ev_fill_error     (1'b0),
    .fill_error_cause  (3'd0),
    .slot_valid        (16'd0),
    .fill_active       (1'b0)
  );

  // reg_rdata changes only at an edge at which reg_ack rises, once an acknowledge has loaded it
  int   failures = 0;
  int   hangs = 0;
  bit   rdata_loaded = 1'b0;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge cfg_clk) begin
    #100;
    if (rdata_loaded && reg_rdata !== rdata_before && !(reg_ack && !ack_before)) begin
      failures++;
      $display("bridge-order: reg_rdata changed from %08h to %08h without an acknowledge at %0t",
               rdata_before, reg_rdata, $time);
    end
    if (reg_ack && !ack_before) begin
      rdata_loaded = 1'b1;
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

  // Wait for reg_ack at a level, up to a number of configuration cycles
  task automatic wait_ack(input logic level, input int cycles, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < cycles && !seen; cycle++) begin
      @(posedge cfg_clk);
      #200;
      seen = (reg_ack === level);
    end
  endtask

  initial begin
    bit seen;
    int pair_hangs;

    // Both resets, then both domains run
    repeat (12) @(posedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (12) @(posedge cfg_clk);

    for (int pair = 0; pair < PAIRS; pair++) begin
      reset_delay_ps = RESET_DELAY_PS[pair];
      ack_delay_ps = ACK_DELAY_PS[pair];
      pair_hangs = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        // Move the configuration clock's phase, then raise a read of ID 1.2 ns before the core reset
        cfg_shift_ps = PHASE_STEP_PS;
        repeat (2) @(posedge cfg_clk);
        #1000;
        reg_addr = 8'h00;
        reg_write = 1'b0;
        reg_req = 1'b1;
        #1200;
        rst_n = 1'b0;
        // Hold the reset for 60 ns and 0 to 3 core periods more, so that the reset's end falls in each of the
        // four core periods of a configuration period in turn
        #(60000 + (phase % 4) * 2 * CLK_HALF_PS);
        rst_n = 1'b1;
        wait_ack(1'b1, 100, seen);
        if (!seen) begin
          pair_hangs++;
          hangs++;
          $display("bridge-order: reset copy +%0d ps, acknowledge +%0d ps, phase %0d: no reg_ack within 400 ns of the reset's end",
                   reset_delay_ps, ack_delay_ps, phase);
          // Recover with a configuration reset, so that the next trial starts clean
          reg_req = 1'b0;
          cfg_rst_n = 1'b0;
          repeat (10) @(posedge cfg_clk);
          cfg_rst_n = 1'b1;
          repeat (10) @(posedge cfg_clk);
          continue;
        end
        if (reg_rdata !== ID) begin
          failures++;
          $display("bridge-order: reset copy +%0d ps, acknowledge +%0d ps, phase %0d: read %08h, expected %08h",
                   reset_delay_ps, ack_delay_ps, phase, reg_rdata, ID);
        end
        reg_req = 1'b0;
        wait_ack(1'b0, 10, seen);
        if (!seen) begin
          failures++;
          $display("bridge-order: phase %0d: reg_ack did not fall", phase);
        end
      end
      $display("bridge-order: reset copy +%0d ps, acknowledge +%0d ps: %0d of %0d phases hung",
               reset_delay_ps, ack_delay_ps, pair_hangs, PHASES);
    end

    if (failures == 0 && hangs == 0) begin
      $display("bridge-order: PASS %0d trials, every request acknowledged with the ID", PAIRS * PHASES);
    end else begin
      $display("bridge-order: FAIL %0d hung, %0d other failures in %0d trials", hangs, failures, PAIRS * PHASES);
    end
    $finish;
  end

endmodule
