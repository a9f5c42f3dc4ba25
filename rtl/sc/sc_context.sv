// Differential context of the partition: leaf tags, read-ahead, swap and save.
// A start command reads its leaf's word from the SRAM one cycle after it is
// registered and holds it in a staging register. When the start reaches the
// loop stage with no newer start or flush behind it, the loaded word is saved
// and the staged word takes its place, unless the leaf is already loaded.
module sc_context
  import tracker_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           cmd1,
  input  logic [LEAF_BITS-1:0] leaf1,
  input  logic [LEAF_BITS-1:0] tag1,
  input  logic                 valid1,

  input  logic [63:0]          live_word,

  output logic [LEAF_BITS-1:0] tag5,
  output logic [63:0]          word,
  output logic                 word_loaded,
  output logic [LEAF_BITS-1:0] word_leaf,
  output logic                 update,
  output logic                 loaded,

  output logic                 dif_valid,
  output logic [LEAF_BITS-1:0] dif_leaf
);

  logic [1:0]           cmd2;
  logic [1:0]           cmd3;
  logic [1:0]           cmd4;
  logic [1:0]           cmd5;
  logic [LEAF_BITS-1:0] tag2;
  logic [LEAF_BITS-1:0] tag3;
  logic [LEAF_BITS-1:0] tag4;
  logic                 valid2;
  logic                 valid3;
  logic                 valid4;
  logic                 valid5;

  logic [LEAVES-1:0]    word_valid;
  logic                 read_valid;
  logic [63:0]          read_word;
  logic [63:0]          staged;
  logic [LEAF_BITS-1:0] loaded_leaf;

  logic                 read_ahead;
  logic                 newer;
  logic                 start5;
  logic                 flush5;
  logic                 resident;
  logic                 swap_in;
  logic                 save;

  function automatic logic restarts(input logic [1:0] cmd);
    restarts = (cmd == CTX_START) || (cmd == CTX_FLUSH);
  endfunction

  // Tag pipeline, stages 2 to 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd2 <= CTX_NONE;
      cmd3 <= CTX_NONE;
      cmd4 <= CTX_NONE;
      cmd5 <= CTX_NONE;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      cmd2 <= cmd1;
      cmd3 <= cmd2;
      cmd4 <= cmd3;
      cmd5 <= cmd4;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    tag2 <= tag1;
    tag3 <= tag2;
    tag4 <= tag3;
    tag5 <= tag4;
  end

  // Read ahead and staging
  assign read_ahead = (cmd1 == CTX_START);

  sram_sp_128x64 u_sram (
    .clk   (clk),
    .ce    (read_ahead || save),
    .we    (save),
    .addr  (save ? loaded_leaf : leaf1),
    .wdata (live_word),
    .rdata (read_word)
  );

  always_ff @(posedge clk) begin
    read_valid <= word_valid[leaf1];
  end

  always_ff @(posedge clk) begin
    if (cmd2 == CTX_START) begin
      staged <= read_valid ? read_word : '0;
    end
  end

  // Effective leaf at the loop stage
  assign newer = restarts(cmd1) || restarts(cmd2) || restarts(cmd3) || restarts(cmd4);
  assign start5 = (cmd5 == CTX_START);
  assign flush5 = (cmd5 == CTX_FLUSH);
  assign resident = loaded && (loaded_leaf == tag5);
  assign swap_in = start5 && !newer && !resident;
  assign save = loaded && (swap_in || flush5);

  assign word = swap_in ? staged : live_word;
  assign word_loaded = swap_in || (loaded && !flush5);
  assign word_leaf = swap_in ? tag5 : loaded_leaf;
  assign update = valid5 && (swap_in || (resident && !flush5));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      loaded_leaf <= '0;
    end else begin
      loaded <= word_loaded;
      loaded_leaf <= word_leaf;
    end
  end

  // Valid flags, set by every save
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (save) begin
      word_valid[loaded_leaf] <= 1'b1;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dif_valid <= 1'b0;
      dif_leaf <= '0;
    end else begin
      dif_valid <= loaded;
      dif_leaf <= loaded_leaf;
    end
  end

endmodule
