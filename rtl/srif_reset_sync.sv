// Reset synchronizer with asynchronous assertion capture and a counted synchronous release.
module srif_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  // ASYNCHRONOUS CAPTURE
  logic async_meta;
  logic async_out;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      async_meta <= 1'b0;
      async_out  <= 1'b0;
    end else begin
      async_meta <= 1'b1;
      async_out  <= async_meta;
    end
  end

  // CLOCKED STAGES
  // Both edges of the reset pass through plain flops, so the domain sees
  // assertion and release on its own clock edge.
  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= async_out;
    sync_out  <= sync_meta;
  end

  // RELEASE COUNT
  // The release waits 16 cycles so that gated pipelines, whose gates are
  // forced open by this reset, flush before the domain starts.
  logic [4:0] hold_count;
  logic       hold_done;
  logic       rst_reg;

  assign hold_done = hold_count[4];

  always_ff @(posedge clk) begin
    if (!sync_out) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    rst_reg <= !(sync_out && hold_done);
  end

  // TEST MODE
  assign rst = rst_reg && !scan_mode;

endmodule
