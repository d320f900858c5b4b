// Unit testbench of the SRAM, clock gate, synchronizer and reset synchronizer wrappers.
`timescale 1ps/1ps
module tb;

  logic clk = 1'b0;

  always #556 clk = !clk;

  int errors = 0;

  task automatic fail(string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  // RESET SYNCHRONIZER
  logic rst_n_async = 1'b0;
  logic scan_mode = 1'b0;
  logic rst;
  time  last_edge;
  int   release_cycles;
  logic scan_window = 1'b0;

  srif_reset_sync u_rst (.clk(clk), .rst_n_async(rst_n_async), .scan_mode(scan_mode), .rst(rst));

  always @(posedge clk) last_edge = $time;

  always @(rst) begin
    if ($time > 0 && $time != last_edge && !scan_window) fail("reset changed away from a clock edge");
  end

  // SRAM WRAPPERS
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata_wide;
  logic [63:0]  rdata_narrow;

  srif_sram_256x128 u_wide (.clk, .ce, .we, .addr, .wdata, .rdata(rdata_wide));
  srif_sram_256x64 u_narrow (.clk, .ce, .we, .addr, .wdata(wdata[63:0]), .rdata(rdata_narrow));

  task automatic access(logic write, logic [7:0] where, logic [127:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = where;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  // SYNCHRONIZER
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  srif_sync #(.WIDTH(4)) u_sync (.clk, .rst, .d(sync_d), .q(sync_q));

  // CLOCK GATE
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic clk_gated;
  int   gated_edges = 0;

  srif_clock_gate u_gate (.clk, .enable, .test_enable, .clk_gated);

  always @(posedge clk_gated) gated_edges++;

  initial begin
    // reset assertion and counted release
    repeat (5) @(posedge clk);
    #1;
    if (rst !== 1'b1) fail("reset not asserted");
    #300;
    rst_n_async = 1'b1;
    release_cycles = 0;
    while (rst) begin
      @(posedge clk);
      #1;
      release_cycles++;
    end
    if (release_cycles < 18) fail($sformatf("reset released after %0d cycles", release_cycles));
    $display("reset released %0d cycles after the pin", release_cycles);
    #250;
    rst_n_async = 1'b0;
    #10;
    if (rst !== 1'b0) fail("reset asserted without a clock edge");
    repeat (4) @(posedge clk);
    #1;
    if (rst !== 1'b1) fail("reset not asserted within three cycles");
    // scan_mode is static, so the output may follow it at once
    scan_window = 1'b1;
    scan_mode = 1'b1;
    #1;
    if (rst !== 1'b0) fail("scan_mode does not release the reset");
    scan_mode = 1'b0;
    #1;
    scan_window = 1'b0;
    rst_n_async = 1'b1;
    wait (!rst);

    // SRAM write, read back and overwrite
    access(1'b1, 8'd17, {4{32'hdeadbeef}});
    access(1'b1, 8'd18, {4{32'h01234567}});
    access(1'b0, 8'd17, '0);
    if (rdata_wide !== {4{32'hdeadbeef}} || rdata_narrow !== {2{32'hdeadbeef}}) fail("read after write");
    access(1'b1, 8'd17, {4{32'h10000001}});
    access(1'b0, 8'd17, '0);
    if (rdata_wide !== {4{32'h10000001}} || rdata_narrow !== {2{32'h10000001}}) fail("write is not exact");
    access(1'b0, 8'd18, '0);
    if (rdata_wide !== {4{32'h01234567}}) fail("second word");

    // synchronizer latency
    @(negedge clk);
    sync_d = 4'ha;
    @(posedge clk);
    #1;
    if (sync_q === 4'ha) fail("synchronizer passed in one edge");
    @(posedge clk);
    #1;
    if (sync_q !== 4'ha) fail("synchronizer did not pass in two edges");

    // clock gate
    @(negedge clk);
    gated_edges = 0;
    enable = 1'b1;
    repeat (5) @(negedge clk);
    enable = 1'b0;
    repeat (5) @(negedge clk);
    if (gated_edges != 5) fail($sformatf("%0d gated edges with enable, expected 5", gated_edges));
    gated_edges = 0;
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    test_enable = 1'b0;
    repeat (3) @(negedge clk);
    if (gated_edges != 3) fail($sformatf("%0d gated edges with test_enable, expected 3", gated_edges));

    if (errors == 0) $display("PASS tb_wrappers");
    else $display("FAIL tb_wrappers, %0d errors", errors);
    $finish;
  end

endmodule
