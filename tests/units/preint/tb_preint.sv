// Unit testbench of the IMU preintegration against the reference model's case files.
`timescale 1ns / 1ps

module tb;

  // CASE
  localparam int SAMPLES = 46;
  localparam int FIRST = 20;
  localparam int SECOND = 35;
  localparam int REGS = 32;
  localparam int BLOCK_WORDS = 120;
  localparam int TIMEOUT = 2000000;

  logic [23:0] regs_mem [REGS];
  logic [159:0] samples_mem [SAMPLES];
  logic [31:0] delta_mem [64];
  logic [127:0] block_mem [6 * BLOCK_WORDS];
  logic [31:0] status_mem [2];

  // DUT
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic smp_valid = 1'b0;
  logic [159:0] smp_data = '0;
  logic smp_ready;
  logic [23:0] reg_imu_dt;
  logic [143:0] reg_bias;
  logic [359:0] reg_residual;
  logic [7:0] reg_residual_exp;
  logic [215:0] reg_rot_i;
  logic [7:0] reg_delta_sel = 8'd0;
  logic [31:0] delta_data;
  logic [31:0] intervals_status;
  logic pi_start = 1'b0;
  logic [2:0] pi_interval = 3'd0;
  logic pi_wr_valid;
  logic [6:0] pi_wr_addr;
  logic [127:0] pi_wr_data;
  logic pi_wr_ready = 1'b0;
  logic pi_done;
  logic pi_error;

  always #0.5 clk = ~clk;

  srif_preint u_dut (
    .clk              (clk),
    .rst              (rst),
    .cg_force         (rst),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_ready        (smp_ready),
    .reg_imu_dt       (reg_imu_dt),
    .reg_bias         (reg_bias),
    .reg_residual     (reg_residual),
    .reg_residual_exp (reg_residual_exp),
    .reg_rot_i        (reg_rot_i),
    .reg_delta_sel    (reg_delta_sel),
    .delta_data       (delta_data),
    .intervals_status (intervals_status),
    .pi_start         (pi_start),
    .pi_interval      (pi_interval),
    .pi_wr_valid      (pi_wr_valid),
    .pi_wr_addr       (pi_wr_addr),
    .pi_wr_data       (pi_wr_data),
    .pi_wr_ready      (pi_wr_ready),
    .pi_done          (pi_done),
    .pi_error         (pi_error)
  );

  // SCORE
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int seed = 1;
  int stall = 30;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %s", what);
    end
  endtask

  // SAMPLE DRIVER
  // Inputs change and handshakes are judged at the falling edge.
  task automatic send_samples(input int first, input int last);
    int start;
    for (int n = first; n < last; n++) begin
      @(negedge clk);
      while (($urandom % 100) < 20) begin
        @(negedge clk);
      end
      smp_valid = 1'b1;
      smp_data = samples_mem[n];
      start = cycle;
      while (!smp_ready) begin
        @(negedge clk);
      end
      if (n == first + 1) begin
        $display("FIGURE sample_cycles %0d", cycle - start);
      end
      @(negedge clk);
      smp_valid = 1'b0;
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value);
    int cycles;
    cycles = 0;
    while (((intervals_status & mask) !== value) && (cycles < TIMEOUT)) begin
      @(negedge clk);
      cycles++;
    end
    check(cycles < TIMEOUT, $sformatf("status %08x got %08x want %08x", mask, intervals_status, value));
  endtask

  // DELTA READS
  task automatic check_deltas(input int interval, input int expect_index);
    for (int term = 0; term < 16; term++) begin
      @(negedge clk);
      reg_delta_sel = {5'(term), 3'(interval)};
      repeat (16) @(negedge clk);
      check(delta_data === delta_mem[16 * expect_index + term],
            $sformatf("delta interval %0d term %0d got %08x want %08x", interval, term,
                      delta_data, delta_mem[16 * expect_index + term]));
    end
  endtask

  // BLOCK REQUEST
  task automatic request_block(input int interval, input int expect_index, input bit expect_error);
    logic [127:0] got [BLOCK_WORDS];
    int next_addr;
    int cycles;
    bit order_ok;
    next_addr = 0;
    cycles = 0;
    order_ok = 1'b1;
    @(negedge clk);
    pi_interval = 3'(interval);
    pi_start = 1'b1;
    @(negedge clk);
    pi_start = 1'b0;
    while (!pi_done && (cycles < TIMEOUT)) begin
      pi_wr_ready = (($urandom % 100) >= stall);
      cycles++;
      if (pi_wr_valid && pi_wr_ready) begin
        if (32'(pi_wr_addr) != next_addr) begin
          order_ok = 1'b0;
        end
        if (next_addr < BLOCK_WORDS) begin
          got[next_addr] = pi_wr_data;
        end
        next_addr++;
      end
      @(negedge clk);
    end
    pi_wr_ready = 1'b0;
    $display("FIGURE block_cycles %0d (interval %0d)", cycles, interval);
    check(cycles < TIMEOUT, $sformatf("block %0d done", interval));
    check(pi_error === expect_error, $sformatf("block %0d error flag %b", interval, pi_error));
    if (expect_error) begin
      check(next_addr == 0, $sformatf("block %0d wrote %0d words", interval, next_addr));
    end else begin
      check(order_ok && (next_addr == BLOCK_WORDS), $sformatf("block %0d word order, %0d words", interval, next_addr));
      for (int w = 0; w < BLOCK_WORDS; w++) begin
        check(got[w] === block_mem[BLOCK_WORDS * expect_index + w],
              $sformatf("block %0d word %0d got %032x want %032x", interval, w, got[w],
                        block_mem[BLOCK_WORDS * expect_index + w]));
      end
    end
    @(negedge clk);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CONTROL OUTPUTS KNOWN AFTER RESET
  always @(posedge clk) begin
    if (!rst) begin
      assert (!$isunknown({smp_ready, pi_wr_valid, pi_done, pi_error, intervals_status}))
        else $error("unknown control output");
    end
  end

  // SEQUENCE
  string dir;

  initial begin
    if (!$value$plusargs("case=%s", dir)) begin
      dir = "case";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("stall=%d", stall));
    $readmemh({dir, "/regs.hex"}, regs_mem);
    $readmemh({dir, "/samples.hex"}, samples_mem);
    $readmemh({dir, "/expect_delta.hex"}, delta_mem);
    $readmemh({dir, "/expect_block.hex"}, block_mem);
    $readmemh({dir, "/expect_status.hex"}, status_mem);
    reg_imu_dt = regs_mem[0];
    for (int i = 0; i < 6; i++) begin
      reg_bias[24 * i +: 24] = regs_mem[1 + i];
    end
    for (int i = 0; i < 15; i++) begin
      reg_residual[24 * i +: 24] = regs_mem[7 + i];
    end
    reg_residual_exp = regs_mem[22][7:0];
    for (int i = 0; i < 9; i++) begin
      reg_rot_i[24 * i +: 24] = regs_mem[23 + i];
    end

    repeat (20) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    check(smp_ready === 1'b1, "ready when idle after reset");
    check(intervals_status === 32'd0, "status after reset");

    send_samples(0, FIRST);
    wait_status(32'h0000_01ff, 32'h0000_0009);

    // interval 0 deltas and block are read while interval 1 integrates
    fork
      send_samples(FIRST, SECOND);
      check_deltas(0, 0);
      request_block(0, 0, 1'b0);
    join
    wait_status(32'hffff_ffff, status_mem[0]);
    check_deltas(1, 1);
    check_deltas(2, 2);

    request_block(0, 0, 1'b0);
    request_block(1, 1, 1'b0);
    request_block(2, 0, 1'b1);
    request_block(5, 0, 1'b1);

    // interval 2 closes, five more follow and slot 0 is written again
    send_samples(SECOND, SAMPLES);
    wait_status(32'hffff_ffff, status_mem[1]);
    check_deltas(0, 3);
    request_block(0, 2, 1'b0);
    request_block(3, 3, 1'b0);

    // extreme residual exponents
    @(negedge clk);
    reg_residual_exp = 8'h7f;
    request_block(3, 4, 1'b0);
    reg_residual_exp = 8'h80;
    request_block(3, 5, 1'b0);
    reg_residual_exp = regs_mem[22][7:0];

    // a core reset in the middle of a sample's program forgets every interval
    @(negedge clk);
    smp_valid = 1'b1;
    smp_data = samples_mem[0];
    repeat (1000) @(negedge clk);
    rst = 1'b1;
    repeat (20) @(negedge clk);
    smp_valid = 1'b0;
    rst = 1'b0;
    repeat (4) @(negedge clk);
    check(intervals_status === 32'd0, $sformatf("status after reset %08x", intervals_status));
    check(delta_data === 32'd0, "delta after reset");
    request_block(3, 0, 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("preint unit test failed");
    end
    $finish;
  end

endmodule
