// Register port bridge

module cvd_reg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_port_rst,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        req_level,
  output logic        write_held,
  output logic [7:0]  addr_held,
  output logic [31:0] wdata_held,
  input  logic        ack_level_async,
  input  logic [31:0] rdata_async,
  input  logic        core_rst_async
);

  // Synchronizers
  logic core_ack;
  logic core_reset;

  cvd_sync ack_sync (
    .clk      (cfg_clk),
    .async_in (ack_level_async),
    .sync_out (core_ack)
  );

  cvd_sync reset_sync (
    .clk      (cfg_clk),
    .async_in (core_rst_async),
    .sync_out (core_reset)
  );

  // Handshake state
  logic [1:0] settle;
  logic       done;
  logic       stale;
  logic       reset_seen;
  logic       start;
  logic       accept;
  logic       finish;

  // Start only on acknowledge samples taken after the configuration reset, and never during a core reset
  assign start = reg_req & ~req_level & ~done & settle[1] & ~core_ack & ~core_reset;

  // Take an acknowledge only if the core raised it after its last reset, and never at an edge at which the
  // port flip-flop or the logic is reset
  assign accept = req_level & core_ack & ~core_reset & ~stale & ~cfg_port_rst & ~cfg_rst;

  assign finish = done & ~reg_req;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      settle <= 2'b00;
      stale <= 1'b0;
      reset_seen <= 1'b0;
      req_level <= 1'b0;
      done <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      // Mark as stale only an acknowledge that is already high at the first edge that sees the core reset,
      // and keep the mark until the acknowledge is seen low. An acknowledge that rises as the reset ends is
      // not marked, whichever of the two synchronizers passes its change first, and is taken once the end is
      // seen.
      reset_seen <= core_reset;
      stale <= core_ack & (stale | (core_reset & ~reset_seen));
      if (start) begin
        req_level <= 1'b1;
      end else if (accept) begin
        req_level <= 1'b0;
      end
      if (accept) begin
        done <= 1'b1;
      end else if (finish) begin
        done <= 1'b0;
      end
    end
  end

  // Keep reg_ack low while the port flip-flop's reset or the bridge's reset is applied
  always_ff @(posedge cfg_clk) begin
    if (cfg_port_rst | cfg_rst) begin
      reg_ack <= 1'b0;
    end else if (core_reset | finish) begin
      reg_ack <= 1'b0;
    end else if (accept) begin
      reg_ack <= 1'b1;
    end
  end

  // Held fields, loaded only when a request starts
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      write_held <= reg_write;
      addr_held <= reg_addr;
      wdata_held <= reg_wdata;
    end
  end

  // Read data, loaded only when an acknowledge is taken
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      reg_rdata <= write_held ? 32'd0 : rdata_async;
    end
  end

endmodule
