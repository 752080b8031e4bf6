// Directory bank and port arbiter

module cvd_directory #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Intake read, issued in the cycle after a hit is accepted
  input  logic                  intake_read,
  input  logic [7:0]            intake_row,

  // Lane group reads
  input  logic [LANES-1:0]      lane_req,
  input  logic [LANES-1:0][7:0] lane_row,
  output logic [LANES-1:0]      lane_grant,
  output logic [LANES-1:0]      lane_rvalid,

  // Fill writes
  input  logic                  fill_req,
  input  logic [7:0]            fill_row,
  input  logic [127:0]          fill_data,
  output logic                  fill_grant,

  // Waiting requesters, for the intake to leave a free cycle
  output logic                  port_wanted,

  output logic [127:0]          rdata
);

  // Rotate among the lanes after every lane grant
  logic [$clog2(LANES)-1:0] lane_first;

  // Alternate between lane reads and fill writes while both wait
  logic fill_turn;

  logic                     any_lane;
  logic                     lane_found;
  logic [$clog2(LANES)-1:0] lane_pick;

  logic [LANES-1:0][$clog2(LANES)-1:0] lane_order;

  always_comb begin
    for (int step = 0; step < LANES; step++) begin
      lane_order[step] = $clog2(LANES)'((int'(lane_first) + step) % LANES);
    end
  end

  always_comb begin
    lane_found = 1'b0;
    lane_pick = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (lane_req[lane_order[step]]) begin
        lane_found = 1'b1;
        lane_pick = lane_order[step];
      end
    end
  end

  assign any_lane = lane_found;
  assign port_wanted = any_lane | fill_req;

  // The intake owns the port whenever it reads
  logic lane_wins;
  logic fill_wins;

  assign lane_wins = ~intake_read & any_lane & (~fill_req | ~fill_turn);
  assign fill_wins = ~intake_read & fill_req & (~any_lane | fill_turn);

  always_comb begin
    lane_grant = '0;
    if (lane_wins) begin
      lane_grant[lane_pick] = 1'b1;
    end
  end

  assign fill_grant = fill_wins;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_first <= '0;
      fill_turn <= 1'b0;
    end
    else begin
      if (lane_wins) begin
        lane_first <= (lane_pick == $clog2(LANES)'(LANES - 1)) ? '0 : lane_pick + 1'b1;
      end
      if (lane_wins) begin
        fill_turn <= 1'b1;
      end
      else if (fill_wins) begin
        fill_turn <= 1'b0;
      end
    end
  end

  // Drive the bank
  logic       bank_ce;
  logic       bank_we;
  logic [7:0] bank_addr;

  assign bank_ce = intake_read | lane_wins | fill_wins;
  assign bank_we = fill_wins;
  assign bank_addr = intake_read ? intake_row : (lane_wins ? lane_row[lane_pick] : fill_row);

  cvd_sram_256x128 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (fill_data),
    .rdata   (rdata)
  );

  // Tell the lane that read in the previous cycle to capture the data now
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rvalid <= '0;
    end
    else begin
      lane_rvalid <= lane_grant;
    end
  end

endmodule
