// Behavioural model of the two-port 128x64 register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Write, bit by bit under the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      for (int b = 0; b < 64; b++) begin
        if (wmask_in[b]) begin
          memory[waddr_in][b] <= wdata_in[b];
        end
      end
    end
  end

  // Read, which returns the old word when the same address is written at this edge
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
