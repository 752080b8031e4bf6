// Stream banks and window crossbar

module cvd_stream #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Fill beat: pair 0 writes banks 0 and 1, pair 1 writes banks 2 and 3
  input  logic                    fill_req,
  input  logic [7:0]              fill_row,
  input  logic                    fill_pair,
  input  logic [127:0]            fill_data,
  output logic                    fill_grant,

  // Lane windows: words in bank and bank + 1
  input  logic [LANES-1:0]        lane_req,
  input  logic [LANES-1:0][1:0]   lane_bank,
  input  logic [LANES-1:0][7:0]   lane_row_low,
  input  logic [LANES-1:0][7:0]   lane_row_high,
  output logic [LANES-1:0]        lane_grant,
  output logic [LANES-1:0][127:0] lane_window
);

  localparam int REQUESTERS = LANES + 1;

  // Banks wanted by each requester, fill last
  logic [REQUESTERS-1:0]      want;
  logic [REQUESTERS-1:0][3:0] want_banks;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      want[lane] = lane_req[lane];
      want_banks[lane] = (4'b0001 << lane_bank[lane]) | (4'b0001 << 2'(lane_bank[lane] + 2'd1));
    end
    want[LANES] = fill_req;
    want_banks[LANES] = fill_pair ? 4'b1100 : 4'b0011;
  end

  // Rotate the order by one requester every cycle
  logic [$clog2(REQUESTERS)-1:0] first;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= '0;
    end
    else if (first == $clog2(REQUESTERS)'(REQUESTERS - 1)) begin
      first <= '0;
    end
    else begin
      first <= first + 1'b1;
    end
  end

  // Grant a requester only both of its banks, in the rotated order
  logic [REQUESTERS-1:0] grant;
  logic [3:0]            taken;

  logic [REQUESTERS-1:0][$clog2(REQUESTERS)-1:0] order;

  always_comb begin
    for (int step = 0; step < REQUESTERS; step++) begin
      order[step] = $clog2(REQUESTERS)'((int'(first) + step) % REQUESTERS);
    end
  end

  always_comb begin
    grant = '0;
    taken = 4'b0000;
    for (int step = 0; step < REQUESTERS; step++) begin
      if (want[order[step]] && ((want_banks[order[step]] & taken) == 4'b0000)) begin
        grant[order[step]] = 1'b1;
        taken = taken | want_banks[order[step]];
      end
    end
  end

  assign lane_grant = grant[LANES-1:0];
  assign fill_grant = grant[LANES];

  // Drive each bank from the requester that took it
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  always_comb begin
    bank_ce = 4'b0000;
    bank_we = 4'b0000;
    bank_addr = '0;
    bank_wdata = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (grant[LANES] && want_banks[LANES][bank]) begin
        bank_ce[bank] = 1'b1;
        bank_we[bank] = 1'b1;
        bank_addr[bank] = fill_row;
        bank_wdata[bank] = bank[0] ? fill_data[127:64] : fill_data[63:0];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane] && (lane_bank[lane] == 2'(bank))) begin
          bank_ce[bank] = 1'b1;
          bank_addr[bank] = lane_row_low[lane];
        end
        if (grant[lane] && (2'(lane_bank[lane] + 2'd1) == 2'(bank))) begin
          bank_ce[bank] = 1'b1;
          bank_addr[bank] = lane_row_high[lane];
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    cvd_sram_256x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[bank]),
      .we      (bank_we[bank]),
      .addr    (bank_addr[bank]),
      .wdata   (bank_wdata[bank]),
      .rdata   (bank_rdata[bank])
    );
  end

  // Remember which banks each lane read for the crossbar in the next cycle
  logic [LANES-1:0][1:0] read_bank;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_bank[lane] <= lane_bank[lane];
    end
  end

  // Assemble each lane window from the two banks it read
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_window[lane][63:0] = bank_rdata[read_bank[lane]];
      lane_window[lane][127:64] = bank_rdata[2'(read_bank[lane] + 2'd1)];
    end
  end

endmodule
