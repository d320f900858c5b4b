`timescale 1ns/1ps
module tb_sequencer;

  localparam int N = 4;

  // EVENT CODES
  localparam int EV_FOLD  = 1;
  localparam int EV_DROP  = 2;
  localparam int EV_MOVE  = 3;
  localparam int EV_PI    = 4;
  localparam int EV_BLOCK = 5;
  localparam int EV_SOLVE = 6;
  localparam int EV_NOINT = 7;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5555 clk = ~clk;

  // DUT SIGNALS
  logic           cmd_valid = 1'b0;
  logic [6:0]     cmd_data = '0;
  logic           cmd_ready;
  logic [12:0]    status;
  logic           ev_cmd_done;
  logic           ev_row_folded;
  logic           ev_frame_started;
  logic [15:0]    last_track;
  logic           ev_frame_order;
  logic           ev_no_interval;
  logic           stg_req;
  logic           stg_we;
  logic           stg_mem;
  logic [7:0]     stg_addr;
  logic [127:0]   stg_wdata;
  logic           stg_gnt;
  logic           stg_rvalid;
  logic [127:0]   stg_rdata;
  logic [4:0]     ring_count;
  logic [4:0]     ring_head;
  logic           ring_pop;
  logic           bd_stg_req;
  logic           bd_stg_we;
  logic [7:0]     bd_stg_addr;
  logic [127:0]   bd_stg_wdata;
  logic           bd_stg_gnt;
  logic           bd_stg_rvalid;
  logic [N-1:0]   cell_stg_req;
  logic [N-1:0]   cell_stg_we;
  logic [8*N-1:0] cell_stg_addr;
  logic [128*N-1:0] cell_stg_wdata;
  logic [N-1:0]   cell_stg_gnt;
  logic [N-1:0]   cell_stg_rvalid;
  logic           pi_start;
  logic [2:0]     pi_interval;
  logic           pi_wr_valid;
  logic [6:0]     pi_wr_addr;
  logic [127:0]   pi_wr_data;
  logic           pi_wr_ready;
  logic           pi_done;
  logic           pi_error;
  logic           ld_valid;
  logic           ld_slot;
  logic           ld_first;
  logic [6:0]     ld_col0;
  logic [119:0]   ld_data;
  logic [7:0]     ld_exp;
  logic           row_start;
  logic           row_slot;
  logic [6:0]     row_first;
  logic           row_older;
  logic [1:0]     row_done;
  logic           blk_start;
  logic [2:0]     blk_slot;
  logic           blk_done;
  logic           mv_start;
  logic [N-1:0]   mv_done;
  logic           clr_start;
  logic [N-1:0]   clr_done;
  logic           bs_start;
  logic           bs_apply;
  logic           bs_done;
  logic [N-1:0]   bs_ext_valid;
  logic [N-1:0]   ext_valid;
  logic           bs_rcp_valid;
  logic           rcp_valid;

  srif_sequencer #(.NUM_CELLS(N)) dut (.*);

  // CHECK BOOKKEEPING
  int errors = 0;
  int log_code [$];
  int log_value [$];
  int folded = 0;
  int frames = 0;
  int done_cmds = 0;
  int max_busy = 0;
  int gnt_percent = 100;
  int fold_delay = 60;

  task automatic fail(input string what);
    $display("FAIL %0t %s", $time, what);
    errors++;
  endtask

  task automatic note(input int code, input int value);
    log_code.push_back(code);
    log_value.push_back(value);
  endtask

  // INGEST STAND-IN
  // A ring of 21 slots over two memories, with a two-cycle read and a
  // random grant.
  logic [127:0] mem0 [256];
  logic [127:0] mem1 [256];
  int           ring_tail = 0;
  int           staged = 0;
  int           head = 0;
  logic [1:0]   rd_pipe;
  logic [127:0] rd_data_pipe [2];
  int           exp_track [$];
  logic [17*120-1:0] exp_words [$];

  assign ring_count = 5'(staged);
  assign ring_head  = 5'(head);

  always_ff @(posedge clk) begin
    stg_gnt <= ($urandom_range(99) < gnt_percent);
  end

  always_ff @(posedge clk) begin
    rd_pipe[0] <= stg_req & stg_gnt & ~stg_we;
    rd_pipe[1] <= rd_pipe[0];
    rd_data_pipe[0] <= stg_mem ? mem1[stg_addr] : mem0[stg_addr];
    rd_data_pipe[1] <= rd_data_pipe[0];
    if (stg_req & stg_gnt & stg_we) begin
      if (stg_mem) mem1[stg_addr] <= stg_wdata;
      else mem0[stg_addr] <= stg_wdata;
    end
    if (ring_pop) begin
      head   <= (head == 20) ? 0 : head + 1;
      staged <= staged - 1;
    end
  end

  assign stg_rvalid = rd_pipe[1];
  assign stg_rdata  = rd_data_pipe[1];

  task automatic stage_row(input bit fs, input bit fe, input int first, input int track);
    logic [119:0] words [17];
    logic [127:0] header;
    int base;
    bit mem;
    while (staged == 21) @(posedge clk);
    mem  = ring_tail >= 14;
    base = 18 * (mem ? ring_tail - 14 : ring_tail);
    header = '0;
    header[30:24]   = 7'(first);
    header[31]      = fs;
    header[32]      = fe;
    header[48:33]   = 16'(track);
    header[127:120] = 8'(track + 3);
    for (int w = 0; w < 17; w++) begin
      words[w] = {$urandom, $urandom, $urandom, $urandom};
    end
    @(negedge clk);
    if (mem) mem1[base] = header;
    else mem0[base] = header;
    for (int w = 0; w < 17; w++) begin
      if (mem) mem1[base + 1 + w] = {8'(track + 3), words[w]};
      else mem0[base + 1 + w] = {8'(track + 3), words[w]};
    end
    exp_track.push_back(track);
    begin
      logic [17*120-1:0] flat;
      for (int w = 0; w < 17; w++) flat[120*w +: 120] = words[w];
      exp_words.push_back(flat);
    end
    ring_tail = (ring_tail == 20) ? 0 : ring_tail + 1;
    @(posedge clk);
    staged = staged + 1;
  endtask

  // LOAD CAPTURE
  logic [119:0] ld_words [2][17];
  int           ld_count [2];
  logic [7:0]   ld_exps [2];

  always_ff @(posedge clk) begin
    if (ld_valid) begin
      if (ld_first) begin
        ld_count[ld_slot] <= 1;
      end else begin
        ld_count[ld_slot] <= ld_count[ld_slot] + 1;
      end
      ld_words[ld_slot][ld_col0 / 5] <= ld_data;
      ld_exps[ld_slot] <= ld_exp;
      if (ld_first && ld_col0 != 0) fail("ld_first not on column 0");
    end
  end

  // RING POP CHECK
  always @(posedge clk) begin
    if (!rst && ring_pop) begin
      if (exp_track.size() == 0) begin
        fail("ring_pop with nothing staged");
      end else begin
        int track;
        logic [17*120-1:0] words;
        track = exp_track.pop_front();
        words = exp_words.pop_front();
        if (row_start) begin
          if (ld_count[row_slot] != 17) fail($sformatf("row %0d loaded %0d words", track, ld_count[row_slot]));
          for (int w = 0; w < 17; w++) begin
            if (ld_words[row_slot][w] !== words[120*w +: 120]) fail($sformatf("row %0d word %0d differs", track, w + 1));
          end
          if (ld_exps[row_slot] != 8'(track + 3)) fail("row exponent differs");
          note(EV_FOLD, track);
        end else if (ev_frame_order) begin
          note(EV_DROP, track);
        end else begin
          fail("ring_pop without start or drop");
        end
      end
    end
  end

  // BOUNDARY STAND-IN
  // Rows finish in start order after fold_delay cycles.
  int   busy_until [2];
  bit   busy [2];
  int   cycle = 0;
  int   last_finish = 0;
  bit   clearing_seen;
  int   clear_count [N];
  bit   block_active = 0;
  int   block_reads = 0;
  int   solve_left = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    row_done <= 2'b00;
    if (rst) begin
      busy[0] = 0;
      busy[1] = 0;
      last_finish = 0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (busy[s] && cycle >= busy_until[s]) begin
          busy[s] = 0;
          row_done[s] <= 1'b1;
        end
      end
      if (row_start) begin
        if (busy[row_slot]) fail("row_start on a busy slot");
        if (clearing_seen) fail("row_start during the clear");
        if (solve_left != 0 || bs_apply) fail("row_start during a solve");
        if (block_active) fail("row_start during the block");
        if (busy[row_older] && row_older == row_slot) fail("row_older names the new slot");
        busy[row_slot] = 1;
        busy_until[row_slot] = ((cycle + fold_delay) > last_finish) ? cycle + fold_delay : last_finish + 1;
        last_finish = busy_until[row_slot];
      end
      if (int'(busy[0]) + int'(busy[1]) > max_busy) max_busy = int'(busy[0]) + int'(busy[1]);
    end
  end

  // BLOCK FOLD STAND-IN
  // The boundary reads every block word and checks what preintegration
  // wrote; cell 2 writes one word back to exercise the cell client.
  logic [6:0] bd_word;
  int         bd_issued;
  int         bd_back;
  int         block_interval;

  always @(posedge clk) begin
    blk_done <= 1'b0;
    if (rst) begin
      block_active = 0;
      bd_issued = 0;
      bd_back = 0;
    end else begin
      if (blk_start) begin
        if (busy[0] || busy[1]) fail("block with rows in flight");
        note(EV_BLOCK, int'(blk_slot));
        block_active = 1;
        bd_issued = 0;
        bd_back = 0;
      end
      if (block_active && bd_stg_req && bd_stg_gnt) bd_issued++;
      if (bd_stg_rvalid) begin
        if (stg_rdata !== {block_interval[7:0], 113'd0, 7'(bd_back)}) fail($sformatf("block word %0d differs", bd_back));
        bd_back++;
      end
      if (block_active && bd_back == 120 && !cell_stg_req[2]) begin
        block_active = 0;
        blk_done <= 1'b1;
      end
    end
  end

  assign bd_stg_req   = block_active && bd_issued < 120;
  assign bd_stg_we    = 1'b0;
  assign bd_stg_addr  = 8'(126 + bd_issued);
  assign bd_stg_wdata = '0;

  logic cell_write_done;
  always_ff @(posedge clk) begin
    if (rst || blk_start) cell_write_done <= 1'b0;
    else if (cell_stg_gnt[2]) cell_write_done <= 1'b1;
  end
  always_comb begin
    cell_stg_req   = '0;
    cell_stg_we    = '0;
    cell_stg_addr  = '0;
    cell_stg_wdata = '0;
    cell_stg_req[2] = block_active && bd_back > 60 && !cell_write_done;
    cell_stg_we[2]  = 1'b1;
    cell_stg_addr[23:16] = 8'd250;
    cell_stg_wdata[383:256] = {128{1'b1}};
  end

  // CLEAR AND MOVE STAND-IN
  int clear_timer = -1;
  int move_timer = -1;

  always @(posedge clk) begin
    clr_done <= '0;
    mv_done <= '0;
    if (rst) begin
      clear_timer = -1;
      move_timer = -1;
      clearing_seen = 1;
    end else begin
      if (clr_start) begin
        if (clear_timer >= 0) fail("second clr_start");
        clear_timer = 0;
      end else if (clear_timer >= 0) begin
        clear_timer++;
        for (int c = 0; c < N; c++) begin
          if (clear_timer == 256 + 3 * c) clr_done[c] <= 1'b1;
        end
        if (clear_timer == 256 + 3 * (N - 1)) clearing_seen = 0;
      end
      if (mv_start) begin
        if (busy[0] || busy[1]) fail("move with rows in flight");
        note(EV_MOVE, 0);
        move_timer = 0;
      end else if (move_timer >= 0) begin
        move_timer++;
        for (int c = 0; c < N; c++) begin
          if (move_timer == 100 + 7 * c) mv_done[c] <= 1'b1;
        end
        if (move_timer > 100 + 7 * N) move_timer = -1;
      end
    end
  end

  // PREINTEGRATION STAND-IN
  // Interval 5 is never closed in these tests.
  int pi_words = -1;
  int pi_wait = 0;

  always @(posedge clk) begin
    pi_done <= 1'b0;
    pi_error <= 1'b0;
    if (rst) begin
      pi_words = -1;
    end else begin
      if (pi_start) begin
        if (busy[0] || busy[1]) fail("block with rows in flight");
        note(EV_PI, int'(pi_interval));
        block_interval = int'(pi_interval);
        if (pi_interval == 3'd5) begin
          pi_wait = 4;
        end else begin
          pi_words = 0;
        end
      end else if (pi_wait > 0) begin
        pi_wait--;
        if (pi_wait == 0) begin
          pi_done <= 1'b1;
          pi_error <= 1'b1;
        end
      end else if (pi_words >= 0) begin
        if (pi_wr_valid && pi_wr_ready) pi_words++;
        if (pi_words == 120) begin
          pi_words = -1;
          pi_done <= 1'b1;
        end
      end
    end
  end

  assign pi_wr_valid = (pi_words >= 0) && (pi_words < 120);
  assign pi_wr_addr  = 7'(pi_words);
  assign pi_wr_data  = {block_interval[7:0], 113'd0, 7'(pi_words)};

  always @(posedge clk) begin
    if (!rst && ev_no_interval) note(EV_NOINT, 0);
  end

  // SOLVE STAND-IN
  always @(posedge clk) begin
    bs_done <= 1'b0;
    if (rst) begin
      solve_left = 0;
    end else begin
      if (bs_start) begin
        if (busy[0] || busy[1]) fail("solve with rows in flight");
        note(EV_SOLVE, int'(bs_apply));
        solve_left = 150;
      end else if (solve_left > 0) begin
        solve_left--;
        if (solve_left == 0) bs_done <= 1'b1;
      end
    end
  end

  assign bs_ext_valid = {N{1'b1}};
  assign bs_rcp_valid = 1'b1;

  always @(posedge clk) begin
    if (!rst) begin
      if ((ext_valid != '0 || rcp_valid) && solve_left == 0 && !bs_start && !bs_done) fail("solve ports granted outside a solve");
      if (ev_row_folded) folded++;
      if (ev_frame_started) frames++;
      if (ev_cmd_done) done_cmds++;
    end
  end

  // HOST
  task automatic command(input int op, input int interval, input bit expect_refused = 0);
    @(negedge clk);
    if (cmd_ready == expect_refused) fail($sformatf("command %0d: cmd_ready %0b", op, cmd_ready));
    cmd_valid = 1'b1;
    cmd_data  = {3'(interval), 4'(op)};
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic reset_dut();
    @(negedge clk);
    rst = 1'b1;
    staged = 0;
    head = 0;
    ring_tail = 0;
    exp_track.delete();
    exp_words.delete();
    log_code.delete();
    log_value.delete();
    folded = 0;
    frames = 0;
    done_cmds = 0;
    max_busy = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int n = 0;
    repeat (4) @(posedge clk);
    while (!(status[12] && !busy[0] && !busy[1]) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n == limit) fail("no idle");
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_log(input string name, input int codes [], input int values []);
    bit ok = (codes.size() == log_code.size());
    for (int i = 0; ok && i < codes.size(); i++) begin
      if (codes[i] != log_code[i] || values[i] != log_value[i]) ok = 0;
    end
    if (!ok) begin
      string got = "";
      string want = "";
      foreach (log_code[i]) got = {got, $sformatf(" %0d:%0d", log_code[i], log_value[i])};
      foreach (codes[i]) want = {want, $sformatf(" %0d:%0d", codes[i], values[i])};
      fail($sformatf("%s order\n  got %s\n  want%s", name, got, want));
    end else begin
      $display("PASS %s", name);
    end
    log_code.delete();
    log_value.delete();
  endtask

  // SCENARIOS
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("slowgrant")) gnt_percent = 60;

    // Clear after reset, row staged during the clear, command first.
    reset_dut();
    if (!status[0]) fail("STATUS.clearing low after reset");
    command(1, 0);
    stage_row(1, 0, 3, 100);
    stage_row(0, 1, 0, 101);
    wait_idle(3000);
    expect_log("clear_then_rows", '{EV_FOLD, EV_FOLD}, '{100, 101});
    if (status[10:8] != 3'd1) fail("keyframes held not 1");
    if (folded != 2 || frames != 1 || done_cmds != 1) fail($sformatf("counts %0d %0d %0d", folded, frames, done_cmds));
    if (last_track != 16'd101) fail("last track");

    // Frame-start row before its command.
    stage_row(1, 0, 0, 200);
    stage_row(0, 0, 7, 201);
    stage_row(0, 1, 20, 202);
    repeat (400) @(posedge clk);
    if (!status[11]) fail("STATUS frame-start waiting low");
    if (log_code.size() != 0) fail("row folded before its command");
    command(1, 2);
    wait_idle(3000);
    expect_log("command_after_row", '{EV_PI, EV_BLOCK, EV_FOLD, EV_FOLD, EV_FOLD}, '{2, 0, 200, 201, 202});

    // Command before the frame-start row.
    command(1, 3);
    repeat (300) @(posedge clk);
    if (log_code.size() != 0) fail("keyframe ran without its row");
    stage_row(1, 1, 0, 300);
    wait_idle(3000);
    expect_log("command_before_row", '{EV_PI, EV_BLOCK, EV_FOLD}, '{3, 1, 300});

    // Row outside a frame is dropped.
    stage_row(0, 0, 0, 400);
    wait_idle(3000);
    expect_log("frame_order_drop", '{EV_DROP}, '{400});

    // Solve waits for the frame end, later rows wait for the solve.
    command(1, 4);
    stage_row(1, 0, 0, 500);
    command(3, 0);
    stage_row(0, 0, 10, 501);
    repeat (200) @(posedge clk);
    stage_row(0, 1, 30, 502);
    stage_row(1, 1, 0, 510);
    command(1, 0);
    command(2, 0);
    wait_idle(5000);
    expect_log("solve_at_frame_end", '{EV_PI, EV_BLOCK, EV_FOLD, EV_FOLD, EV_FOLD, EV_SOLVE, EV_PI, EV_BLOCK, EV_FOLD, EV_SOLVE},
               '{4, 2, 500, 501, 502, 1, 0, 3, 510, 0});
    if (status[10:8] != 3'd5) fail("keyframes held not 5");

    // Move at the sixth keyframe, no interval for the seventh.
    command(1, 1);
    stage_row(1, 1, 0, 600);
    command(1, 5);
    stage_row(1, 1, 0, 601);
    wait_idle(5000);
    expect_log("move_and_no_interval", '{EV_MOVE, EV_PI, EV_BLOCK, EV_FOLD, EV_MOVE, EV_PI, EV_NOINT, EV_FOLD},
               '{0, 1, 3, 600, 0, 5, 0, 601});

    // Queue full.
    begin
      int errors_before = errors;
      for (int i = 0; i < 4; i++) command(1, i);
      if (status[7:5] != 3'd4) fail("queued commands not 4");
      command(1, 0, 1);
      if (status[7:5] != 3'd4) fail("refused command was queued");
      if (errors == errors_before) $display("PASS queue_full");
    end

    // Two rows in flight and a reset in mid-traffic.
    reset_dut();
    fold_delay = 300;
    command(1, 0);
    for (int i = 0; i < 6; i++) stage_row(i == 0, i == 5, 4 * i, 700 + i);
    wait_idle(10000);
    expect_log("two_in_flight", '{EV_FOLD, EV_FOLD, EV_FOLD, EV_FOLD, EV_FOLD, EV_FOLD}, '{700, 701, 702, 703, 704, 705});
    if (max_busy != 2) fail("never two rows in flight");
    if (clear_timer < 0) fail("no clear after the second reset");
    fold_delay = 60;

    if (errors != 0) $fatal(1, "TEST FAILED errors=%0d", errors);
    // Reset with rows in flight and commands queued.
    begin
      int errors_before = errors;
      fold_delay = 400;
      command(1, 0);
      command(2, 0);
      stage_row(1, 0, 0, 800);
      stage_row(0, 0, 0, 801);
      stage_row(0, 1, 0, 802);
      while (!(busy[0] && busy[1])) @(posedge clk);
      reset_dut();
      fold_delay = 60;
      @(posedge clk);
      if (status[7:5] != 3'd0 || status[10:8] != 3'd0 || !status[0]) fail("state kept over reset");
      command(1, 0);
      stage_row(1, 1, 5, 810);
      wait_idle(5000);
      expect_log("reset_mid_traffic", '{EV_FOLD}, '{810});
      if (folded != 1 || last_track != 16'd810) fail("counts after reset");
      if (errors == errors_before) $display("PASS reset_counts");
    end

    $display("TEST PASSED");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "TEST FAILED timeout");
  end

endmodule
