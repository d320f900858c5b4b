// Behavioural 256 x 64 single-port macro whose write replaces the word, as its Liberty function does.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // The kit's own simulation model ORs the write data into the old word, so it cannot
  // overwrite a term. This model keeps the kit model's read timing and its X for ce_in low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
