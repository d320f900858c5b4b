// Unit testbench of srif_imu_link with one-sided resets in mid-traffic.
`timescale 1ps/1ps
module tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_imu = 1'b0;

  always #556 clk_core = !clk_core;

  initial begin
    #1333;
    forever #2500 clk_imu = !clk_imu;
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_imu_n = 1'b0;
  logic rst;
  logic imu_rst_core;
  logic imu_rst;
  logic core_rst_imu;

  srif_reset_sync u_rst_core (.clk(clk_core), .rst_n_async(rst_core_n), .scan_mode(1'b0), .rst(rst));
  srif_reset_sync u_rst_imu_core (.clk(clk_core), .rst_n_async(rst_imu_n), .scan_mode(1'b0), .rst(imu_rst_core));
  srif_reset_sync u_rst_imu (.clk(clk_imu), .rst_n_async(rst_imu_n), .scan_mode(1'b0), .rst(imu_rst));
  srif_reset_sync u_rst_core_imu (.clk(clk_imu), .rst_n_async(rst_core_n), .scan_mode(1'b0), .rst(core_rst_imu));

  // DUT
  logic [159:0] imu_data = '0;
  logic         imu_valid = 1'b0;
  logic         imu_ready;
  logic         smp_valid;
  logic [159:0] smp_data;
  logic         smp_ready = 1'b0;

  srif_imu_link dut (.*, .clk(clk_core));

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("FAIL %s at %0t", what, $time);
  endtask

  // WRITER
  int accepted = 0;
  int offer_percent = 80;

  function automatic logic [159:0] sample(int seq);
    return {32'(seq), 32'(seq * 32'h9e3779b1), 32'(~seq), 32'(seq ^ 32'h5a5a5a5a), 32'(seq)};
  endfunction

  always @(negedge clk_imu) begin
    if (!(imu_valid && imu_ready) && imu_valid) begin
      // an offer stays until it is taken
    end else begin
      imu_valid = ($urandom_range(99) < offer_percent);
      imu_data  = sample(accepted);
    end
  end

  always @(posedge clk_imu) begin
    if (imu_valid && imu_ready) begin
      if (imu_data !== sample(accepted)) fail("writer bookkeeping");
      accepted <= accepted + 1;
    end
  end

  // READER
  int ready_percent = 70;
  int received = 0;
  int last_seq = -1;
  int stale_limit = 0;
  int resets_since = 0;

  always @(negedge clk_core) begin
    smp_ready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk_core) begin
    if (smp_valid && smp_ready) begin
      int seq;
      seq = int'(smp_data[31:0]);
      if (smp_data !== sample(seq)) fail("sample corrupted");
      if (seq <= last_seq) fail($sformatf("sample %0d after %0d", seq, last_seq));
      if (seq >= accepted) fail($sformatf("sample %0d was never written", seq));
      if (seq < stale_limit) fail($sformatf("stale sample %0d, limit %0d", seq, stale_limit));
      if (resets_since == 0 && last_seq >= 0 && seq != last_seq + 1) fail($sformatf("sample lost before %0d", seq));
      last_seq <= seq;
      received <= received + 1;
      resets_since <= 0;
    end
  end

  // STALE LIMIT AND READY CHECKS
  logic rd_clear_q = 1'b0;
  logic wr_clear_q = 1'b0;

  always @(posedge clk_core) begin
    rd_clear_q <= dut.rd_clear;
    if (dut.rd_clear && !rd_clear_q) begin
      stale_limit <= accepted;
      resets_since <= resets_since + 1;
    end
    if ($time > 20000 && dut.rd_clear && smp_valid) fail("smp_valid in read side clear");
  end

  logic       wr_run_q = 1'b0;
  logic [3:0] rd_clear_seen = '0;
  logic rd_run_q = 1'b0;

  always @(posedge clk_core) begin
    rd_run_q <= dut.rd_run;
    if (dut.rd_run && !rd_run_q && dut.wr_clear) fail("read side started while the write side was in clear");
  end

  always @(posedge clk_imu) begin
    wr_clear_q  <= dut.wr_clear;
    wr_run_q      <= dut.wr_run;
    rd_clear_seen <= {rd_clear_seen[2:0], dut.rd_clear};
    if (!dut.wr_clear && wr_clear_q) stale_limit <= accepted;
    if ((imu_rst || core_rst_imu) && imu_ready) fail("imu_ready high in reset");
    // The write side learns of a read side clear through the alive flop and
    // two synchronizer flops, so the check allows four clk_imu edges.
    if (dut.wr_run && !wr_run_q && (&rd_clear_seen)) fail("imu_ready released while the read side was in clear");
  end

  // RESET SCHEDULE
  task automatic pulse_reset(bit core, int width);
    if (core) rst_core_n = 1'b0;
    else rst_imu_n = 1'b0;
    #(width);
    if (core) rst_core_n = 1'b1;
    else rst_imu_n = 1'b1;
  endtask

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 60;
    #20000;
    rst_core_n = 1'b1;
    rst_imu_n = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      #($urandom_range(400000, 50000));
      case ($urandom_range(5))
        0: ready_percent = 5;
        1: ready_percent = 100;
        default: ready_percent = 70;
      endcase
      offer_percent = ($urandom_range(3) == 0) ? 100 : 80;
      #($urandom_range(20000));
      pulse_reset(n[0], $urandom_range(60000, 300));
    end
    ready_percent = 100;
    #400000;
    offer_percent = 0;
    #200000;
    // with no reset pending every accepted sample must arrive
    if (last_seq != accepted - 1) fail($sformatf("last sample %0d of %0d not delivered", last_seq, accepted));
    if (errors == 0) $display("PASS tb_imu_link, %0d accepted, %0d received, %0d resets", accepted, received, cycles);
    else $display("FAIL tb_imu_link, %0d errors", errors);
    $finish;
  end

endmodule
