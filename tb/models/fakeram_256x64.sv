// 256x64 SRAM simulation model

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int DEPTH = 256;

  logic [63:0] memory [DEPTH];

  // Flag an access whose control or address is unknown
  logic unknown_access;

  assign unknown_access = (ce_in === 1'bx && we_in !== 1'b0) || (ce_in === 1'b1 && ((^we_in) === 1'bx || (^addr_in) === 1'bx));

  always @(posedge clk) begin
    if (unknown_access) begin
      for (int row = 0; row < DEPTH; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1) begin
      // Replace the word on a write and return the old word
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
