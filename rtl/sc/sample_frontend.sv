// Sample edge register, symbol history and burst tag of each sample
module sample_frontend
  import tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [255:0]         smp_data,
  input  logic                 smp_valid,
  input  logic [1:0]           ctx_cmd,
  input  logic [LEAF_BITS-1:0] ctx_leaf,

  output logic [159:0]         symbols,
  output logic [32*TED_SYMBOLS-1:0] middles,

  output logic [1:0]           cmd1,
  output logic [LEAF_BITS-1:0] leaf1,
  output logic [LEAF_BITS-1:0] tag1,
  output logic                 valid1,

  output logic [31:0]          sts_symbols
);

  // Below four symbols per clock the later transition samples go unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]         sample;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 sample_valid;
  logic [31:0]          history6;
  logic [31:0]          history7;
  logic                 sample_valid1;
  logic                 in_live;
  logic [LEAF_BITS-1:0] in_leaf;
  logic                 live1;

  // Edge register
  always_ff @(posedge clk) begin
    sample <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // Samples 6 and 7 of the last valid cycle, per polarization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history6 <= '0;
      history7 <= '0;
    end else if (sample_valid) begin
      history6 <= {sample[239:224], sample[111:96]};
      history7 <= {sample[255:240], sample[127:112]};
    end
  end

  // Symbol samples from o(-1) and transition samples from m(0), X in the low half
  always_comb begin
    symbols[31:0] = history6;
    middles[31:0] = history7;
    for (int n = 1; n < 5; n++) begin
      symbols[32*n +: 32] = {sample[128+32*(n-1) +: 16], sample[32*(n-1) +: 16]};
    end
    for (int j = 1; j < TED_SYMBOLS; j++) begin
      middles[32*j +: 32] = {sample[128+32*j-16 +: 16], sample[32*j-16 +: 16]};
    end
  end

  // Context command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd1 <= CTX_NONE;
      sample_valid1 <= 1'b0;
    end else begin
      cmd1 <= ctx_cmd;
      sample_valid1 <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    leaf1 <= ctx_leaf;
  end

  // Burst tag
  assign tag1 = (cmd1 == CTX_START) ? leaf1 : in_leaf;
  always_comb begin
    case (cmd1)
      CTX_START: live1 = 1'b1;
      CTX_END: live1 = 1'b0;
      CTX_FLUSH: live1 = 1'b0;
      default: live1 = in_live;
    endcase
  end
  assign valid1 = sample_valid1 && live1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_live <= 1'b0;
      in_leaf <= '0;
      sts_symbols <= '0;
    end else begin
      in_live <= live1;
      in_leaf <= tag1;
      if (valid1) begin
        sts_symbols <= sts_symbols + 32'd4;
      end
    end
  end

endmodule
