// Reset synchronizer, asserted asynchronously and released on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic stage;

  // test_mode holds the asynchronous clear inactive, so scan alone controls
  // the resets through the distribution registers that follow.
  assign clear_n = rst_async_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_sync_n <= stage;
    end
  end

endmodule
