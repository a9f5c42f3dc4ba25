// Status registers of one partition row, placed in the spine beside the row.
// It keeps the symbol snapshots of its two subcarriers (ROW in the west
// column, ROW + 4 in the east) and one stage of the status read chain, which
// runs from row 0 north to the register file. Each stage passes on the word
// of the row below, or loads its own word while the select names one of its
// subcarriers. The strobe and the select come along the whole spine, so they
// are registered on arrival and only then fan out.
module status_row #(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Register file
  input  logic        snap,
  input  logic        select_valid,
  input  logic        select_status,
  input  logic [2:0]  select_subcarrier,

  // Partitions of the row, west in the low half
  input  logic [63:0] sts_symbols,
  input  logic [31:0] sts_skew,
  input  logic [13:0] dif_leaf,
  input  logic [1:0]  dif_valid,
  input  logic [1:0]  sts_lock,

  // Read chain
  input  logic [31:0] chain_in,
  output logic [31:0] chain_out
);

  logic snap_local;
  logic valid_local;
  logic status_local;
  logic [2:0] subcarrier_local;
  logic [31:0] sym_snap_west;
  logic [31:0] sym_snap_east;
  logic own;
  logic east;
  logic [31:0] own_word;

  // Strobe and select on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_local <= 1'b0;
      valid_local <= 1'b0;
    end else begin
      snap_local <= snap;
      valid_local <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    status_local <= select_status;
    subcarrier_local <= select_subcarrier;
  end

  // Symbol snapshots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_snap_west <= '0;
      sym_snap_east <= '0;
    end else if (snap_local) begin
      sym_snap_west <= sts_symbols[31:0];
      sym_snap_east <= sts_symbols[63:32];
    end
  end

  // Own word
  assign own = valid_local && (subcarrier_local[1:0] == 2'(ROW));
  assign east = subcarrier_local[2];

  always_comb begin
    own_word = '0;
    if (status_local) begin
      own_word[15:0] = east ? sts_skew[31:16] : sts_skew[15:0];
      own_word[22:16] = east ? dif_leaf[13:7] : dif_leaf[6:0];
      own_word[23] = east ? dif_valid[1] : dif_valid[0];
      own_word[24] = east ? sts_lock[1] : sts_lock[0];
    end else begin
      own_word = east ? sym_snap_east : sym_snap_west;
    end
  end

  // Chain stage
  // No reset: a read takes only a word loaded under its own select, so older
  // contents never reach the register file.
  always_ff @(posedge clk) begin
    if (own) begin
      chain_out <= own_word;
    end else begin
      chain_out <= chain_in;
    end
  end

endmodule
