// Mattock-CVD vertex decoder

module mattock_cvd #(
`ifdef CVD_LANES
  parameter int LANES = `CVD_LANES
`else
  parameter int LANES = 2
`endif
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         hit_valid,
  output logic         hit_ready,
  input  logic [3:0]   hit_slot,
  input  logic [5:0]   hit_triangle,
  input  logic [15:0]  hit_tag,

  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [127:0] fill_tdata,
  input  logic         fill_tlast,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [287:0] tri_data,
  output logic [15:0]  tri_tag,
  output logic [3:0]   tri_slot,
  output logic [5:0]   tri_triangle,
  output logic         tri_error,

  input  logic [257:0] ray_state_in,
  output logic [257:0] ray_state_out,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 9'd0;

  // Resets, each a cycle earlier at the port flip-flops than in the logic
  logic port_rst;
  logic rst;
  logic cfg_port_rst;
  logic cfg_rst;

  cvd_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .port_rst    (port_rst),
    .rst         (rst)
  );

  cvd_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .scan_mode   (scan_mode),
    .port_rst    (cfg_port_rst),
    .rst         (cfg_rst)
  );

  // Register the early core reset for the bridge's synchronizer. The bridge does not rely on the order in
  // which this copy and the core's acknowledge reach it.
  logic core_rst_flop;

  always_ff @(posedge clk) begin
    core_rst_flop <= port_rst;
  end

  // Pass-through
  cvd_pass u_pass (
    .clk           (clk),
    .ray_state_in  (ray_state_in),
    .ray_state_out (ray_state_out)
  );

  // Fill unit and slot registers
  logic              dir_wr_req;
  logic              dir_wr_grant;
  logic [7:0]        dir_wr_row;
  logic [127:0]      dir_wr_data;
  logic              str_wr_req;
  logic              str_wr_grant;
  logic [7:0]        str_wr_row;
  logic              str_wr_pair;
  logic [127:0]      str_wr_data;
  logic [15:0]       slot_valid;
  logic [15:0][95:0] slot_min;
  logic [15:0][7:0]  slot_step;
  logic [15:0][5:0]  slot_vcount_m1;
  logic [15:0][5:0]  slot_tcount_m1;
  logic [15:0][3:0]  slot_gen;
  logic              memo_clear;
  logic [3:0]        memo_clear_slot;
  logic [15:0]       slot_busy;
  logic              hit_hold;
  logic              fill_active;
  logic              ev_fill_done;
  logic              ev_fill_error;
  logic [2:0]        fill_error_cause;

  cvd_fill u_fill (
    .clk              (clk),
    .port_rst         (port_rst),
    .rst              (rst),
    .scan_en          (scan_en),
    .fill_tvalid      (fill_tvalid),
    .fill_tready      (fill_tready),
    .fill_tdata       (fill_tdata),
    .fill_tlast       (fill_tlast),
    .dir_wr_req       (dir_wr_req),
    .dir_wr_grant     (dir_wr_grant),
    .dir_wr_row       (dir_wr_row),
    .dir_wr_data      (dir_wr_data),
    .str_wr_req       (str_wr_req),
    .str_wr_grant     (str_wr_grant),
    .str_wr_row       (str_wr_row),
    .str_wr_pair      (str_wr_pair),
    .str_wr_data      (str_wr_data),
    .slot_valid       (slot_valid),
    .slot_min         (slot_min),
    .slot_step        (slot_step),
    .slot_vcount_m1   (slot_vcount_m1),
    .slot_tcount_m1   (slot_tcount_m1),
    .slot_gen         (slot_gen),
    .memo_clear       (memo_clear),
    .memo_clear_slot  (memo_clear_slot),
    .slot_busy        (slot_busy),
    .hit_hold         (hit_hold),
    .fill_active      (fill_active),
    .ev_fill_done     (ev_fill_done),
    .ev_fill_error    (ev_fill_error),
    .fill_error_cause (fill_error_cause)
  );

  // Directory
  logic                  intake_dir_read;
  logic [7:0]            intake_dir_row;
  logic [LANES-1:0]      lane_dir_req;
  logic [LANES-1:0][7:0] lane_dir_row;
  logic [LANES-1:0]      lane_dir_grant;
  logic [LANES-1:0]      lane_dir_rvalid;
  logic                  dir_wanted;
  logic [127:0]          dir_rdata;

  cvd_directory #(
    .LANES (LANES)
  ) u_directory (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .intake_read (intake_dir_read),
    .intake_row  (intake_dir_row),
    .lane_req    (lane_dir_req),
    .lane_row    (lane_dir_row),
    .lane_grant  (lane_dir_grant),
    .lane_rvalid (lane_dir_rvalid),
    .fill_req    (dir_wr_req),
    .fill_row    (dir_wr_row),
    .fill_data   (dir_wr_data),
    .fill_grant  (dir_wr_grant),
    .port_wanted (dir_wanted),
    .rdata       (dir_rdata)
  );

  // Stream banks
  logic [LANES-1:0]        lane_str_req;
  logic [LANES-1:0][1:0]   lane_str_bank;
  logic [LANES-1:0][7:0]   lane_str_row_low;
  logic [LANES-1:0][7:0]   lane_str_row_high;
  logic [LANES-1:0]        lane_str_grant;
  logic [LANES-1:0][127:0] lane_str_window;

  cvd_stream #(
    .LANES (LANES)
  ) u_stream (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fill_req      (str_wr_req),
    .fill_row      (str_wr_row),
    .fill_pair     (str_wr_pair),
    .fill_data     (str_wr_data),
    .fill_grant    (str_wr_grant),
    .lane_req      (lane_str_req),
    .lane_bank     (lane_str_bank),
    .lane_row_low  (lane_str_row_low),
    .lane_row_high (lane_str_row_high),
    .lane_grant    (lane_str_grant),
    .lane_window   (lane_str_window)
  );

  // Memo
  logic [LANES-1:0]        queue_offer;
  logic [LANES-1:0]        queue_push;
  logic [LANES-1:0][1:0]   queue_bank;
  logic [LANES-1:0][7:0]   queue_row;
  logic [LANES-1:0][5:0]   queue_tag;
  logic                    queue_crowded;
  logic [LANES-1:0]        memo_write_valid;
  logic [LANES-1:0][1:0]   memo_write_bank;
  logic [LANES-1:0][7:0]   memo_write_row;
  logic [LANES-1:0][3:0]   memo_write_gen;
  logic [LANES-1:0][48:0]  memo_write_data;
  logic [3:0][15:0]        memo_read_entry;
  logic [3:0][2:0]         memo_read_corner;
  logic [3:0][15:0]        memo_next_entry;
  logic [3:0][2:0]         memo_next_corner;
  logic [3:0][48:0]        memo_read_data;
  logic [15:0][63:0]       memo_valid;
  logic [15:0]             write_busy;
  logic [LANES-1:0]        deliver_valid;
  logic [LANES-1:0][5:0]   deliver_tag;
  logic [LANES-1:0][48:0]  deliver_data;
  logic [LANES-1:0]        deliver_grant;

  cvd_memo #(
    .LANES (LANES)
  ) u_memo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .offer       (queue_offer),
    .push        (queue_push),
    .push_bank   (queue_bank),
    .push_row    (queue_row),
    .push_tag    (queue_tag),
    .queue_crowded (queue_crowded),
    .write_valid (memo_write_valid),
    .write_bank  (memo_write_bank),
    .write_row   (memo_write_row),
    .write_gen   (memo_write_gen),
    .write_data  (memo_write_data),
    .deliver_valid (deliver_valid),
    .deliver_tag   (deliver_tag),
    .deliver_data  (deliver_data),
    .deliver_grant (deliver_grant),
    .slot_valid  (slot_valid),
    .slot_gen    (slot_gen),
    .clear       (memo_clear),
    .clear_slot  (memo_clear_slot),
    .read_entry  (memo_read_entry),
    .read_corner (memo_read_corner),
    .next_entry  (memo_next_entry),
    .next_corner (memo_next_corner),
    .read_data   (memo_read_data),
    .valid_bits  (memo_valid),
    .write_busy  (write_busy)
  );

  // Intake
  logic                  alloc_valid;
  logic [3:0]            alloc_slot;
  logic [5:0]            alloc_triangle;
  logic [15:0]           alloc_tag;
  logic                  alloc_error;
  logic [3:0]            alloc_entry;
  logic [4:0]            free_entries;
  logic                  aged_waiting;
  logic [15:0]           entry_slots;
  logic [LANES-1:0]      request_valid;
  logic [LANES-1:0][5:0] request_tag;
  logic [LANES-1:0][3:0] request_slot;
  logic [LANES-1:0][5:0] request_vertex;
  logic [LANES-1:0]      request_error;
  logic [LANES-1:0]      request_memo_hit;
  logic [LANES-1:0]      miss_push;
  logic [LANES-1:0]      walk_active;
  logic [LANES-1:0][3:0] walk_slot;
  logic [LANES-1:0][2:0] walk_group;
  logic [LANES-1:0]      walk_space;
  logic [LANES-1:0]      assign_valid;
  logic                  assign_start;
  logic [3:0]            assign_slot;
  logic [2:0]            assign_group;
  logic [3:0]            assign_gen;
  logic [5:0]            assign_tag;
  logic [2:0]            assign_index;
  logic [7:0]            assign_group_valid;
  logic                  ev_hit;
  logic                  ev_walk;

  cvd_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk              (clk),
    .port_rst         (port_rst),
    .rst              (rst),
    .scan_en          (scan_en),
    .hit_valid        (hit_valid),
    .hit_ready        (hit_ready),
    .hit_slot         (hit_slot),
    .hit_triangle     (hit_triangle),
    .hit_tag          (hit_tag),
    .hit_hold         (hit_hold),
    .aged_waiting     (aged_waiting),
    .queue_crowded    (queue_crowded),
    .slot_valid       (slot_valid),
    .slot_vcount_m1   (slot_vcount_m1),
    .slot_tcount_m1   (slot_tcount_m1),
    .slot_gen         (slot_gen),
    .memo_valid       (memo_valid),
    .dir_read         (intake_dir_read),
    .dir_row          (intake_dir_row),
    .dir_rdata        (dir_rdata),
    .dir_wanted       (dir_wanted),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_triangle   (alloc_triangle),
    .alloc_tag        (alloc_tag),
    .alloc_error      (alloc_error),
    .alloc_entry      (alloc_entry),
    .free_entries     (free_entries),
    .request_valid    (request_valid),
    .request_tag      (request_tag),
    .request_slot     (request_slot),
    .request_vertex   (request_vertex),
    .request_error    (request_error),
    .request_memo_hit (request_memo_hit),
    .miss_push        (miss_push),
    .walk_active      (walk_active),
    .walk_slot        (walk_slot),
    .walk_group       (walk_group),
    .walk_space       (walk_space),
    .assign_valid     (assign_valid),
    .assign_start     (assign_start),
    .assign_slot      (assign_slot),
    .assign_group     (assign_group),
    .assign_gen       (assign_gen),
    .assign_tag       (assign_tag),
    .assign_index     (assign_index),
    .assign_group_valid (assign_group_valid),
    .entry_slots      (entry_slots),
    .write_busy       (write_busy),
    .slot_busy        (slot_busy),
    .ev_hit           (ev_hit),
    .ev_walk          (ev_walk)
  );

  // Lanes
  logic [LANES-1:0]       error_mark;
  logic [LANES-1:0][5:0]  error_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cvd_lane u_lane (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .request_valid    (request_valid[lane]),
      .request_tag      (request_tag[lane]),
      .request_slot     (request_slot[lane]),
      .request_vertex   (request_vertex[lane]),
      .request_error    (request_error[lane]),
      .request_memo_hit (request_memo_hit[lane]),
      .queue_offer      (queue_offer[lane]),
      .queue_push       (queue_push[lane]),
      .queue_bank       (queue_bank[lane]),
      .queue_row        (queue_row[lane]),
      .queue_tag        (queue_tag[lane]),
      .miss_push        (miss_push[lane]),
      .error_mark       (error_mark[lane]),
      .error_tag        (error_tag[lane]),
      .assign_valid     (assign_valid[lane]),
      .assign_start     (assign_start),
      .assign_slot      (assign_slot),
      .assign_group     (assign_group),
      .assign_gen       (assign_gen),
      .assign_tag       (assign_tag),
      .assign_index     (assign_index),
      .assign_group_valid (assign_group_valid),
      .walk_active      (walk_active[lane]),
      .walk_slot        (walk_slot[lane]),
      .walk_group       (walk_group[lane]),
      .walk_space       (walk_space[lane]),
      .dir_req          (lane_dir_req[lane]),
      .dir_row          (lane_dir_row[lane]),
      .dir_grant        (lane_dir_grant[lane]),
      .dir_rvalid       (lane_dir_rvalid[lane]),
      .dir_rdata        (dir_rdata),
      .str_req          (lane_str_req[lane]),
      .str_bank         (lane_str_bank[lane]),
      .str_row_low      (lane_str_row_low[lane]),
      .str_row_high     (lane_str_row_high[lane]),
      .str_grant        (lane_str_grant[lane]),
      .str_window       (lane_str_window[lane]),
      .memo_write_valid (memo_write_valid[lane]),
      .memo_write_bank  (memo_write_bank[lane]),
      .memo_write_row   (memo_write_row[lane]),
      .memo_write_gen   (memo_write_gen[lane]),
      .memo_write_data  (memo_write_data[lane]),
      .deliver_valid    (deliver_valid[lane]),
      .deliver_tag      (deliver_tag[lane]),
      .deliver_data     (deliver_data[lane]),
      .deliver_grant    (deliver_grant[lane])
    );
  end

  // Assembly buffer and triangle port
  logic ev_triangle;
  logic ev_error_triangle;

  cvd_assemble #(
    .LANES (LANES)
  ) u_assemble (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_triangle    (alloc_triangle),
    .alloc_tag         (alloc_tag),
    .alloc_error       (alloc_error),
    .alloc_entry       (alloc_entry),
    .free_entries      (free_entries),
    .aged_waiting      (aged_waiting),
    .entry_slots       (entry_slots),
    .read_entry        (memo_read_entry),
    .read_corner       (memo_read_corner),
    .next_entry        (memo_next_entry),
    .next_corner       (memo_next_corner),
    .read_data         (memo_read_data),
    .error_mark        (error_mark),
    .error_tag         (error_tag),
    .slot_min          (slot_min),
    .slot_step         (slot_step),
    .tri_valid         (tri_valid),
    .tri_ready         (tri_ready),
    .tri_data          (tri_data),
    .tri_tag           (tri_tag),
    .tri_slot          (tri_slot),
    .tri_triangle      (tri_triangle),
    .tri_error         (tri_error),
    .ev_triangle       (ev_triangle),
    .ev_error_triangle (ev_error_triangle)
  );

  // Registers
  logic        req_level;
  logic        write_held;
  logic [7:0]  addr_held;
  logic [31:0] wdata_held;
  logic        ack_level;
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
    .ack_level_async (ack_level),
    .rdata_async     (rdata_held),
    .core_rst_async  (core_rst_flop)
  );

  cvd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .req_level_async   (req_level),
    .write_held        (write_held),
    .addr_held         (addr_held),
    .wdata_held        (wdata_held),
    .ack_level         (ack_level),
    .rdata_held        (rdata_held),
    .ev_hit            (ev_hit),
    .ev_triangle       (ev_triangle),
    .ev_error_triangle (ev_error_triangle),
    .ev_walk           (ev_walk),
    .ev_fill_done      (ev_fill_done),
    .ev_fill_error     (ev_fill_error),
    .fill_error_cause  (fill_error_cause),
    .slot_valid        (slot_valid),
    .fill_active       (fill_active)
  );

endmodule
