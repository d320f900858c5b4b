// Unit testbench of srif_backsub on a behavioural bank image.
`timescale 1ps/1ps
module tb;

  localparam int N = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #556 clk = !clk;

  // DUT
  logic              bs_start = 1'b0;
  logic              bs_apply = 1'b0;
  logic              bs_done;
  logic              bs_size_valid;
  logic [6:0]        bs_size_row;
  logic [4:0]        bs_size_headroom;
  logic [N-1:0]      ext_valid;
  logic [N-1:0]      ext_we;
  logic [8*N-1:0]    ext_addr;
  logic [128*N-1:0]  ext_wdata;
  logic [128*N-1:0]  ext_rdata;
  logic              rcp_valid;
  logic [23:0]       rcp_m;
  logic [7:0]        rcp_e;
  logic              rcp_out_valid = 1'b0;
  logic [23:0]       rcp_out_m = '0;
  logic [7:0]        rcp_out_e = '0;
  logic [63:0]       inc_tdata;
  logic              inc_tlast;
  logic              inc_tvalid;
  logic              inc_tready = 1'b0;

  srif_backsub #(.NUM_CELLS(N)) dut (
    .clk, .rst, .cg_force (rst),
    .bs_start, .bs_apply, .bs_done,
    .bs_size_valid, .bs_size_row, .bs_size_headroom,
    .ext_valid, .ext_we, .ext_addr, .ext_wdata, .ext_rdata,
    .rcp_valid, .rcp_m, .rcp_e, .rcp_out_valid, .rcp_out_m, .rcp_out_e,
    .inc_tdata, .inc_tlast, .inc_tvalid, .inc_tready
  );

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("FAIL %s at %0t", what, $time);
  endtask

  // CASE FILES
  string       folder;
  logic [127:0] bank_init [N*256];
  logic [127:0] bank_solved [N*256];
  logic [127:0] bank_after [N*256];
  logic [63:0]  rcp_table [4*84];
  logic [63:0]  inc_table [2*42];
  logic [7:0]   headroom_table [84];
  int           stall_percent;
  int           burst;

  initial begin
    if (!$value$plusargs("case=%s", folder)) folder = ".";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 30;
    if (!$value$plusargs("burst=%d", burst)) burst = 0;
    $readmemh({folder, "/banks.hex"}, bank_init);
    $readmemh({folder, "/banks_solved.hex"}, bank_solved);
    $readmemh({folder, "/banks_after.hex"}, bank_after);
    $readmemh({folder, "/rcp.hex"}, rcp_table);
    $readmemh({folder, "/inc.hex"}, inc_table);
    $readmemh({folder, "/headroom.hex"}, headroom_table);
  end

  // BANKS
  // Read data appears two cycles after the request; other cycles carry noise.
  logic [127:0] bank [N][256];
  logic [127:0] read_stage1 [N];
  logic [127:0] read_stage2 [N];
  logic         read_valid1 [N];

  always @(posedge clk) begin
    for (int b = 0; b < N; b++) begin
      read_valid1[b] <= ext_valid[b] && !ext_we[b];
      read_stage1[b] <= bank[b][ext_addr[8*b +: 8]];
      read_stage2[b] <= read_valid1[b] ? read_stage1[b] : {4{$urandom}};
      if (ext_valid[b] && ext_we[b]) begin
        bank[b][ext_addr[8*b +: 8]] <= ext_wdata[128*b +: 128];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < N; b++) begin
      ext_rdata[128*b +: 128] = read_stage2[b];
    end
  end

  // RECIPROCAL
  int rcp_index = 0;
  int rcp_countdown = -1;

  always @(posedge clk) begin
    rcp_out_valid <= 1'b0;
    rcp_out_m     <= 24'($urandom);
    rcp_out_e     <= 8'($urandom);
    if (rcp_valid) begin
      if (rcp_m !== rcp_table[4*rcp_index][23:0] || rcp_e !== rcp_table[4*rcp_index+1][7:0]) begin
        fail($sformatf("reciprocal request %0d: %h %h", rcp_index, rcp_m, rcp_e));
      end
      rcp_countdown <= $urandom_range(9);
    end else if (rcp_countdown == 0) begin
      rcp_out_valid <= 1'b1;
      rcp_out_m     <= rcp_table[4*rcp_index+2][23:0];
      rcp_out_e     <= rcp_table[4*rcp_index+3][7:0];
      rcp_index     <= rcp_index + 1;
      rcp_countdown <= -1;
    end else if (rcp_countdown > 0) begin
      rcp_countdown <= rcp_countdown - 1;
    end
  end

  // INCREMENT MONITOR
  int beat_index = 0;
  logic [63:0] held_data;
  logic        held = 1'b0;

  int tick = 0;

  // With +burst=N the consumer takes one beat every N cycles.
  always @(negedge clk) begin
    tick++;
    if (burst > 0) inc_tready = (tick % burst == 0);
    else inc_tready = ($urandom_range(99) >= stall_percent);
  end

  always @(posedge clk) begin
    if (rst && inc_tvalid) fail("inc_tvalid in reset");
    if (held && (!inc_tvalid || inc_tdata !== held_data)) fail("beat changed while held");
    held      <= inc_tvalid && !inc_tready;
    held_data <= inc_tdata;
    if (inc_tvalid && inc_tready) begin
      if (beat_index >= 42) begin
        fail("extra beat");
      end else if (inc_tdata !== inc_table[2*beat_index] || inc_tlast !== inc_table[2*beat_index+1][0]) begin
        fail($sformatf("beat %0d: %h %b, expected %h %b", beat_index, inc_tdata, inc_tlast,
                       inc_table[2*beat_index], inc_table[2*beat_index+1][0]));
      end
      beat_index <= beat_index + 1;
    end
  end

  // ROW SIZES
  // An apply solve gives every row's headroom without z as it commits the row, from the
  // last row up. A solve that keeps z gives none.
  logic apply_run = 1'b0;
  int   size_count = 0;

  always @(posedge clk) begin
    if (!rst && bs_size_valid) begin
      if (!apply_run) begin
        fail($sformatf("row size of row %0d in a solve without apply", bs_size_row));
      end else if (size_count >= 84) begin
        fail($sformatf("extra row size of row %0d", bs_size_row));
      end else if (bs_size_row !== 7'(83 - size_count)
                   || {3'd0, bs_size_headroom} !== headroom_table[83 - size_count]) begin
        fail($sformatf("row size %0d: row %0d headroom %0d, expected row %0d headroom %0d", size_count, bs_size_row,
                       bs_size_headroom, 83 - size_count, headroom_table[83 - size_count]));
      end
      size_count <= size_count + 1;
    end
  end

  // RUN
  task automatic run_solve(logic apply);
    int cycles;
    beat_index = 0;
    rcp_index = 0;
    size_count = 0;
    apply_run = apply;
    @(negedge clk);
    bs_start = 1'b1;
    bs_apply = apply;
    @(negedge clk);
    bs_start = 1'b0;
    bs_apply = 1'b0;
    cycles = 0;
    while (!bs_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 100000) begin
        fail("no bs_done");
        break;
      end
    end
    if (beat_index != 42) fail($sformatf("bs_done after %0d beats", beat_index));
    if (size_count != (apply ? 84 : 0)) fail($sformatf("bs_done after %0d row sizes", size_count));
    @(negedge clk);
    if (bs_done) fail("bs_done longer than one cycle");
    $display("FIGURE solve_cycles %0d apply %0d stall %0d", cycles, apply, stall_percent);
  endtask

  task automatic check_banks(logic after);
    for (int b = 0; b < N; b++) begin
      for (int w = 0; w < 256; w++) begin
        logic [127:0] want;
        want = after ? bank_after[256*b+w] : bank_solved[256*b+w];
        if (bank[b][w] !== want) fail($sformatf("bank %0d word %0d: %h, expected %h", b, w, bank[b][w], want));
      end
    end
  endtask

  initial begin
    #1;
    for (int b = 0; b < N; b++) begin
      for (int w = 0; w < 256; w++) begin
        bank[b][w] = bank_init[256*b+w];
      end
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    run_solve(1'b0);
    check_banks(1'b0);
    repeat (7) @(posedge clk);
    run_solve(1'b1);
    check_banks(1'b1);
    if (errors == 0) $display("PASS tb_backsub %s", folder);
    else $display("FAIL tb_backsub %s, %0d errors", folder, errors);
    $finish;
  end

endmodule
