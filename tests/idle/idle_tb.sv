// Idle activity testbench
`timescale 1ns/1ps

module idle_tb;

  localparam int SET_BEATS = 2048;
  localparam int SET_PACKETS = 64;
  localparam logic [7:0] STATUS = 8'h04;

  int period_ps = 1000;
  int window_cycles = 2000;
  int settle_cycles = 100;
  string case_folder = "tests/cases";
  string vcd_path = "idle.vcd";

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic         fill_tvalid = 1'b0;
  wire          fill_tready;
  logic [127:0] fill_tdata = '0;
  logic         fill_tlast = 1'b0;
  logic         reg_req = 1'b0;
  logic [7:0]   reg_addr = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          hit_ready;
  wire          tri_valid;
  wire  [287:0] tri_data;
  wire  [15:0]  tri_tag;
  wire  [3:0]   tri_slot;
  wire  [5:0]   tri_triangle;
  wire          tri_error;
  wire  [257:0] ray_state_out;
  wire  [8:0]   scan_out;

  mattock_cvd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .hit_valid     (1'b0),
    .hit_ready     (hit_ready),
    .hit_slot      (4'd0),
    .hit_triangle  (6'd0),
    .hit_tag       (16'd0),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .fill_tdata    (fill_tdata),
    .fill_tlast    (fill_tlast),
    .reg_req       (reg_req),
    .reg_write     (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .tri_valid     (tri_valid),
    .tri_ready     (1'b1),
    .tri_data      (tri_data),
    .tri_tag       (tri_tag),
    .tri_slot      (tri_slot),
    .tri_triangle  (tri_triangle),
    .tri_error     (tri_error),
    .ray_state_in  (258'd0),
    .ray_state_out (ray_state_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Split the core period into whole picoseconds, so that 909 ps stays 909 ps
  initial begin
    void'($value$plusargs("period_ps=%d", period_ps));
    forever begin
      #((period_ps / 2) * 1ps) clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps) clk = 1'b0;
    end
  end

  // Offset the configuration clock so its edges never meet the core's
  initial begin
    #0.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  logic [127:0] beats [SET_BEATS];
  logic [47:0]  index [SET_PACKETS];
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("FAIL idle: %s", message);
    errors++;
  endtask

  // Send one packet beat by beat, holding each beat until fill_tready takes it
  task automatic send_packet(input int first, input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      fill_tvalid = 1'b1;
      fill_tdata = beats[first + beat];
      fill_tlast = (beat == count - 1);
      forever begin
        @(posedge clk);
        if (fill_tready) begin
          break;
        end
      end
    end
    @(negedge clk);
    fill_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tlast = 1'b0;
  endtask

  // Read one register through the four-phase port
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge cfg_clk);
      if (++waited > 100) begin
        fail($sformatf("no reg_ack reading %02h", address));
        break;
      end
    end
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (++waited > 100) begin
        fail($sformatf("reg_ack stays high after reading %02h", address));
        break;
      end
    end
    reg_addr = '0;
  endtask

  initial begin
    int packets;
    longint last_beat_cycle;
    logic [31:0] status;

    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("settle=%d", settle_cycles));
    $display("idle: clk %0d ps, cfg_clk 4000 ps, window %0d cycles after %0d settling cycles", period_ps,
             window_cycles, settle_cycles);

    // Read the base set's fill stream
    for (int line = 0; line < SET_PACKETS; line++) begin
      index[line] = '1;
    end
    $readmemh({case_folder, "/base_packets.hex"}, beats);
    $readmemh({case_folder, "/base_index.hex"}, index);
    packets = 0;
    while (packets < SET_PACKETS && index[packets] !== '1) begin
      if ($isunknown(index[packets]) || int'(index[packets][47:32]) + int'(index[packets][31:16]) > SET_BEATS) begin
        fail($sformatf("index line %0d of the base set is unreadable", packets));
        $finish;
      end
      packets++;
    end
    if (packets == 0) begin
      fail("the base set has no packets");
      $finish;
    end

    // Release both resets
    #40.1;
    cfg_rst_n = 1'b1;
    #3.3;
    rst_n = 1'b1;
    repeat (12) @(posedge clk);
    $display("idle: resets released at %0.3f ns", $realtime);

    // Fill all 16 slots
    for (int packet = 0; packet < packets; packet++) begin
      send_packet(int'(index[packet][47:32]), int'(index[packet][31:16]));
    end
    last_beat_cycle = cycle;
    $display("idle: %0d packets sent, last beat taken in cycle %0d at %0.3f ns", packets, last_beat_cycle, $realtime);

    // Confirm the slots, then let the block settle
    repeat (20) @(posedge clk);
    read_register(STATUS, status);
    $display("idle: STATUS %08h", status);
    if (status[15:0] !== 16'hffff || status[17:16] !== 2'b00) begin
      fail($sformatf("STATUS %08h after the fill, expected every slot valid and no fill error", status));
    end
    repeat (settle_cycles) @(posedge clk);
    @(negedge clk);

    // Record the window from one falling core edge to the one 2,000 cycles later
    $display("IDLE WINDOW %0d ps to %0d ps, cycles %0d to %0d", longint'($realtime * 1000.0),
             longint'($realtime * 1000.0) + longint'(window_cycles) * period_ps, cycle, cycle + window_cycles);
    $dumpfile(vcd_path);
    $dumpvars(2, dut);
    repeat (window_cycles) @(negedge clk);
    $dumpflush;
    if ($isunknown({hit_ready, fill_tready, tri_valid, reg_ack})) begin
      fail("unknown control output in the window");
    end
    if (tri_valid !== 1'b0 || reg_ack !== 1'b0) begin
      fail("tri_valid or reg_ack high in the window");
    end
    if (errors == 0) begin
      $display("IDLE PASS at %0.3f ns", $realtime);
    end
    else begin
      $error("idle run failed");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    fail("watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
