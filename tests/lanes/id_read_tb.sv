// ID register read
`timescale 1ns/1ps

module id_read_tb;

  localparam real CLK_NS = 1.0;
  localparam real CFG_CLK_NS = 4.0;
  localparam int RESET_NS = 64;
  localparam int WAIT_CYCLES = 200;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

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
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .hit_slot(4'd0),
    .hit_triangle(6'd0),
    .hit_tag(16'd0),
    .fill_tvalid(1'b0),
    .fill_tready(fill_tready),
    .fill_tdata(128'd0),
    .fill_tlast(1'b0),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tri_valid(tri_valid),
    .tri_ready(1'b1),
    .tri_data(tri_data),
    .tri_tag(tri_tag),
    .tri_slot(tri_slot),
    .tri_triangle(tri_triangle),
    .tri_error(tri_error),
    .ray_state_in(258'd0),
    .ray_state_out(ray_state_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Keep the configuration clock off the core clock's edges, since the two are asynchronous
  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #0.37;
    forever #(CFG_CLK_NS / 2) cfg_clk = ~cfg_clk;
  end

  int waited;
  logic [31:0] id_value;

  initial begin
    // Hold both resets with both clocks running
    $display("lanes: both resets low for %0d ns", RESET_NS);
    #(RESET_NS);
    @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("lanes: resets released at %0.1f ns", $realtime);

    // Request a read of address 0x00
    repeat (4) @(negedge cfg_clk);
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      $display("lanes: FAIL no acknowledge after %0d cycles of cfg_clk", waited);
      $error("no acknowledge");
      $finish;
    end
    id_value = reg_rdata;
    $display("lanes: acknowledged after %0d cycles of cfg_clk", waited);

    // Close the handshake
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < WAIT_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("lanes: FAIL acknowledge still high after %0d cycles of cfg_clk", waited);
      $error("acknowledge stuck");
      $finish;
    end
    $display("lanes: ID %h", id_value);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("lanes: FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
