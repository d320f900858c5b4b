// Unit testbench of the boundary cell against vectors from the arithmetic model.
`timescale 1ns / 1ps

module tb;

  localparam int N = 4;
  localparam int MAX_ROWS = 64;
  localparam int MAX_PAIRS = 84;
  localparam int MAX_BLOCKS = 4;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DUT
  logic [N-1:0]    pp_valid;
  logic [N-1:0]    pp_slot;
  logic [N*7-1:0]  pp_pivot;
  logic [N*24-1:0] pp_diag;
  logic [N*8-1:0]  pp_diag_exp;
  logic [N*24-1:0] pp_x;
  logic [N*8-1:0]  pp_x_exp;
  logic            row_start;
  logic            row_slot;
  logic [6:0]      row_first;
  logic            row_older;
  logic [1:0]      row_done;
  logic            blk_start;
  logic [2:0]      blk_slot;
  logic            blk_done;
  logic            blk_cut;
  logic [N-1:0]    ms_valid;
  logic [N*90-1:0] ms_length;
  logic [N-1:0]    cell_full;
  logic [2*N-1:0]  cell_slot_busy;
  logic [40*N-1:0] cell_x_size;
  logic [40*N-1:0] cell_r_size;
  logic            clr_start;
  logic            mv_start;
  logic            bs_size_valid;
  logic [6:0]      bs_size_row;
  logic [4:0]      bs_size_headroom;
  logic [N-1:0]    cell_idle;
  logic            bc_valid;
  logic [2:0]      bc_op;
  logic            bc_slot;
  logic [6:0]      bc_pivot;
  logic [119:0]    bc_data;
  logic [7:0]      bc_exp;
  logic [7:0]      bc_xexp;
  logic [4:0]      bc_xshift;
  logic [4:0]      bc_rshift;
  logic            bd_stg_req;
  logic            bd_stg_we;
  logic [7:0]      bd_stg_addr;
  logic [127:0]    bd_stg_wdata;
  logic            bd_stg_gnt;
  logic            bd_stg_rvalid;
  logic [127:0]    bd_stg_rdata;
  logic            rcp_valid;
  logic [23:0]     rcp_m;
  logic [7:0]      rcp_e;
  logic            rcp_out_valid;
  logic [23:0]     rcp_out_m;
  logic [7:0]      rcp_out_e;

  srif_boundary #(.NUM_CELLS(N)) dut (
    .clk            (clk),
    .rst            (rst),
    .cg_force       (rst),
    .pp_valid       (pp_valid),
    .pp_slot        (pp_slot),
    .pp_pivot       (pp_pivot),
    .pp_diag        (pp_diag),
    .pp_diag_exp    (pp_diag_exp),
    .pp_x           (pp_x),
    .pp_x_exp       (pp_x_exp),
    .row_start      (row_start),
    .row_slot       (row_slot),
    .row_first      (row_first),
    .row_older      (row_older),
    .row_done       (row_done),
    .blk_start      (blk_start),
    .blk_slot       (blk_slot),
    .blk_done       (blk_done),
    .blk_cut        (blk_cut),
    .ms_valid       (ms_valid),
    .ms_length      (ms_length),
    .cell_full      (cell_full),
    .cell_slot_busy (cell_slot_busy),
    .cell_x_size    (cell_x_size),
    .cell_r_size    (cell_r_size),
    .clr_start      (clr_start),
    .mv_start       (mv_start),
    .bs_size_valid  (bs_size_valid),
    .bs_size_row    (bs_size_row),
    .bs_size_headroom (bs_size_headroom),
    .cell_idle      (cell_idle),
    .bc_valid       (bc_valid),
    .bc_op          (bc_op),
    .bc_slot        (bc_slot),
    .bc_pivot       (bc_pivot),
    .bc_data        (bc_data),
    .bc_exp         (bc_exp),
    .bc_xexp        (bc_xexp),
    .bc_xshift      (bc_xshift),
    .bc_rshift      (bc_rshift),
    .bd_stg_req     (bd_stg_req),
    .bd_stg_we      (bd_stg_we),
    .bd_stg_addr    (bd_stg_addr),
    .bd_stg_wdata   (bd_stg_wdata),
    .bd_stg_gnt     (bd_stg_gnt),
    .bd_stg_rvalid  (bd_stg_rvalid),
    .bd_stg_rdata   (bd_stg_rdata),
    .rcp_valid      (rcp_valid),
    .rcp_m          (rcp_m),
    .rcp_e          (rcp_e),
    .rcp_out_valid  (rcp_out_valid),
    .rcp_out_m      (rcp_out_m),
    .rcp_out_e      (rcp_out_e)
  );

  // VECTORS
  string  vector_dir;
  int     errors = 0;
  int     checks = 0;
  int     block_checks = 0;
  int     cycle = 0;

  int          row_count;
  int          early_rows;
  int          write_count;
  int          row_first_col [MAX_ROWS];
  logic [23:0] pair_d [MAX_ROWS][MAX_PAIRS];
  logic [7:0]  pair_ed [MAX_ROWS][MAX_PAIRS];
  logic [23:0] pair_x [MAX_ROWS][MAX_PAIRS];
  logic [7:0]  pair_ex [MAX_ROWS][MAX_PAIRS];
  logic [2:0]  want_op [MAX_ROWS][MAX_PAIRS];
  logic [119:0] want_data [MAX_ROWS][MAX_PAIRS];
  logic [7:0]  want_exp [MAX_ROWS][MAX_PAIRS];
  logic [7:0]  want_xexp [MAX_ROWS][MAX_PAIRS];
  logic [19:0] pair_size [MAX_ROWS][MAX_PAIRS];
  logic [4:0]  want_xshift [MAX_ROWS][MAX_PAIRS];
  logic [4:0]  want_rshift [MAX_ROWS][MAX_PAIRS];
  logic [19:0] row_written [MAX_ROWS][MAX_PAIRS];   // factor row size bits after a rotation

  // Factor row headroom: the table expected after the early rows, the move, the writes and
  // the late rows, and the writes between them
  localparam int TABLE_ROWS = 84;
  localparam int AFTER_EARLY = 0;
  localparam int AFTER_MOVE = 1;
  localparam int AFTER_WRITES = 2;
  localparam int AFTER_LATE = 3;
  logic [4:0]  want_table [4][TABLE_ROWS];
  int          write_row [TABLE_ROWS];
  int          write_value [TABLE_ROWS];

  int          rcp_count;
  logic [23:0] rcp_in_m [1024];
  logic [7:0]  rcp_in_e [1024];
  logic [23:0] rcp_want_m [1024];
  logic [7:0]  rcp_want_e [1024];

  int           blk_count;
  int           blk_slot_value [MAX_BLOCKS];
  int           blk_pivot [MAX_BLOCKS][39];
  logic [23:0]  blk_d [MAX_BLOCKS][39];
  logic [7:0]   blk_ed [MAX_BLOCKS][39];
  int           blk_zero [MAX_BLOCKS][39];
  int           blk_cut_want [MAX_BLOCKS][39];
  logic [127:0] blk_word [MAX_BLOCKS][117];
  logic [119:0] blk_vector [MAX_BLOCKS][39][8];
  logic [89:0]  blk_measure [MAX_BLOCKS][39][N];
  logic [119:0] blk_update [MAX_BLOCKS][39];
  logic [7:0]   blk_new_exp [MAX_BLOCKS][39];
  logic [19:0]  blk_written [MAX_BLOCKS][39];
  logic [4:0]   blk_table_before [MAX_BLOCKS][TABLE_ROWS];
  logic [4:0]   blk_table_after [MAX_BLOCKS][TABLE_ROWS];

  task automatic read_table(input int fd, output logic [4:0] table_value [TABLE_ROWS]);
    int code;
    int value;
    for (int row = 0; row < TABLE_ROWS; row++) begin
      code = $fscanf(fd, "%h", value);
      if (code != 1) begin
        $fatal(1, "factor headroom table cut short at row %0d", row);
      end
      table_value[row] = 5'(value);
    end
  endtask

  task automatic load_vectors();
    int fd;
    int code;
    int first;
    int value_a;
    int value_b;
    int value_c;
    int value_d;
    int value_e;
    int op;
    logic [119:0] data;
    int exp_value;
    int xexp_value;
    int size_value;
    int xshift_value;
    int rshift_value;
    int written_value;
    fd = $fopen({vector_dir, "/rows.hex"}, "r");
    code = $fscanf(fd, "%h %h %h", row_count, early_rows, write_count);
    if (code != 3 || row_count > MAX_ROWS || write_count > TABLE_ROWS) begin
      $fatal(1, "rows.hex: header gives %0d rows and %0d writes, the bench holds %0d and %0d", row_count, write_count,
             MAX_ROWS, TABLE_ROWS);
    end
    for (int row = 0; row < row_count; row++) begin
      if (row == early_rows) begin
        read_table(fd, want_table[AFTER_EARLY]);
        read_table(fd, want_table[AFTER_MOVE]);
        for (int index = 0; index < write_count; index++) begin
          code = $fscanf(fd, "%h %h", write_row[index], write_value[index]);
        end
        read_table(fd, want_table[AFTER_WRITES]);
      end
      code = $fscanf(fd, "%h", first);
      row_first_col[row] = first;
      for (int pivot = first; pivot < 84; pivot++) begin
        code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h", value_a, value_b, value_c, value_d, op, data,
                       exp_value, xexp_value, size_value, xshift_value, rshift_value, written_value);
        if (code != 12) begin
          $fatal(1, "rows.hex: row %0d pivot %0d cut short", row, pivot);
        end
        pair_d[row][pivot - first] = 24'(value_a);
        pair_ed[row][pivot - first] = 8'(value_b);
        pair_x[row][pivot - first] = 24'(value_c);
        pair_ex[row][pivot - first] = 8'(value_d);
        want_op[row][pivot - first] = 3'(op);
        want_data[row][pivot - first] = data;
        want_exp[row][pivot - first] = 8'(exp_value);
        want_xexp[row][pivot - first] = 8'(xexp_value);
        pair_size[row][pivot - first] = 20'(size_value);
        want_xshift[row][pivot - first] = 5'(xshift_value);
        want_rshift[row][pivot - first] = 5'(rshift_value);
        row_written[row][pivot - first] = 20'(written_value);
      end
    end
    read_table(fd, want_table[AFTER_LATE]);
    $fclose(fd);

    fd = $fopen({vector_dir, "/rcp.hex"}, "r");
    code = $fscanf(fd, "%h", rcp_count);
    for (int index = 0; index < rcp_count; index++) begin
      code = $fscanf(fd, "%h %h %h %h", value_a, value_b, value_c, value_d);
      rcp_in_m[index] = 24'(value_a);
      rcp_in_e[index] = 8'(value_b);
      rcp_want_m[index] = 24'(value_c);
      rcp_want_e[index] = 8'(value_d);
    end
    $fclose(fd);

    fd = $fopen({vector_dir, "/block.hex"}, "r");
    code = $fscanf(fd, "%h", blk_count);
    for (int block = 0; block < blk_count; block++) begin
      code = $fscanf(fd, "%h", blk_slot_value[block]);
      read_table(fd, blk_table_before[block]);
      for (int q = 0; q < 39; q++) begin
        code = $fscanf(fd, "%h %h %h %h %h", value_a, value_b, value_c, value_d, value_e);
        blk_pivot[block][q] = value_a;
        blk_d[block][q] = 24'(value_b);
        blk_ed[block][q] = 8'(value_c);
        blk_zero[block][q] = value_d;
        blk_cut_want[block][q] = value_e;
        for (int word = 0; word < 3; word++) begin
          code = $fscanf(fd, "%h", blk_word[block][3 * q + word]);
        end
        if (value_d == 0) begin
          for (int packet = 0; packet < 8; packet++) begin
            code = $fscanf(fd, "%h", blk_vector[block][q][packet]);
          end
          for (int cell_index = 0; cell_index < N; cell_index++) begin
            code = $fscanf(fd, "%h", blk_measure[block][q][cell_index]);
          end
          code = $fscanf(fd, "%h %h %h", data, exp_value, written_value);
          blk_update[block][q] = data;
          blk_new_exp[block][q] = 8'(exp_value);
          blk_written[block][q] = 20'(written_value);
        end
      end
      read_table(fd, blk_table_after[block]);
    end
    $fclose(fd);
  endtask

  function automatic void fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("MISS cycle %0d: %s", cycle, what);
    end
  endfunction

  // CELL STATUS MODEL
  int  full_left = 0;
  int  busy_left [2];
  int  idle_left = 0;
  logic full_seen;

  // Results held back by the order rule, seen inside the DUT, to show the rule is exercised.
  int order_holds = 0;
  int full_holds = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst && dut.cand_fresh[slot] && !dut.send_hit[slot]) begin
        if (dut.any_full) begin
          full_holds <= full_holds + 1;
        end else begin
          order_holds <= order_holds + 1;
        end
      end
    end
  end

  // INTAKE WAITS
  // Every pair that enters stage A is checked against the reservation rule: it waits one
  // cycle exactly when the other slot's pair entered in its first possible cycle or an even
  // 2 to 10 cycles before it, and never longer. A pair counts as open from its arrival to
  // its broadcast.
  logic pair_open [2];
  int   spacing_seen [13];
  int   entered_at [2];
  int   pair_entries = 0;
  int   pair_waits = 0;
  int   tie_waits = 0;
  int   budget_edge = 0;
  int   shifted_packets = 0;
  int   factor_shifted_packets = 0;

  // A pair's first chance is the first cycle in which it is at the intake and no cell is
  // busy with its slot.
  int   ready_since [2];
  logic ready_seen [2] = '{1'b0, 1'b0};

  task automatic check_intake();
    int slot;
    int first;
    int gap;
    int waited;
    logic want_wait;
    for (int other = 0; other < 2; other++) begin
      if (dut.pend_ready[other] && !ready_seen[other]) begin
        ready_seen[other] = 1'b1;
        ready_since[other] = cycle;
      end
    end
    if (dut.take_pair) begin
      slot = int'(dut.pair_slot);
      first = ready_since[slot];
      waited = cycle - first;
      ready_seen[slot] = 1'b0;
      gap = first - entered_at[1 - slot];
      want_wait = (gap == 0) || (gap >= 2 && gap <= 10 && gap % 2 == 0);
      pair_entries++;
      if (int'(dut.sel_age) != waited + 1) begin
        fail($sformatf("slot %0d pair aged %0d at the intake after %0d ready cycles", slot, dut.sel_age, waited));
      end
      if (waited > 1) begin
        fail($sformatf("slot %0d pair waited %0d cycles at the intake", slot, waited));
      end else if ((waited == 1) != want_wait) begin
        fail($sformatf("slot %0d pair waited %0d cycles, the other slot entered %0d cycles before its first chance",
                       slot, waited, gap));
      end
      if (waited == 1) begin
        pair_waits++;
        if (gap == 0) begin
          tie_waits++;
        end
      end
      entered_at[slot] = cycle;
      checks++;
    end
    // A fresh result at the limit of the budget assertion: it waited and goes straight out.
    if (dut.row_send && dut.cand_fresh[dut.row_send_slot] && dut.f2_age == 5'd2) begin
      budget_edge++;
    end
  endtask

  // PAIR SCHEDULE
  // Each slot has at most one pair on its way, sent by the cell that holds the pivot column.
  int   due_at [2];
  int   due_pivot [2];
  int   due_row [2];
  logic due_live [2];
  int   slot_row [2];
  logic slot_live [2];
  int   slot_last [2];      // last broadcast pivot, start counts as f - 1
  logic slot_sent_last [2];
  int   older_slot = 0;
  int   rows_done = 0;
  int   next_row = 0;
  logic rows_phase = 1'b0;
  int   row_limit = 0;
  int   sent_at [2];
  int   latency_min = 1000;
  int   latency_max = 0;
  int   spacing_next = 0;
  logic [19:0] slot_size [2] = '{20'd0, 20'd0};
  logic [19:0] factor_size [2] = '{20'd0, 20'd0};

  task automatic drive_pairs();
    logic [N-1:0] used;
    pp_valid = '0;
    pp_slot = '0;
    used = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (due_live[slot] && cycle >= due_at[slot]) begin
        int owner;
        int index;
        owner = due_pivot[slot] % N;
        if (!used[owner]) begin
          used[owner] = 1'b1;
          index = due_pivot[slot] - row_first_col[due_row[slot]];
          pp_valid[owner] = 1'b1;
          pp_slot[owner] = slot[0];
          pp_pivot[owner*7 +: 7] = 7'(due_pivot[slot]);
          pp_diag[owner*24 +: 24] = pair_d[due_row[slot]][index];
          pp_diag_exp[owner*8 +: 8] = pair_ed[due_row[slot]][index];
          pp_x[owner*24 +: 24] = pair_x[due_row[slot]][index];
          pp_x_exp[owner*8 +: 8] = pair_ex[due_row[slot]][index];
          slot_size[slot] = pair_size[due_row[slot]][index];
          due_live[slot] = 1'b0;
          sent_at[slot] = cycle;
          if (pair_open[1 - slot] && cycle - sent_at[1 - slot] <= 12) begin
            spacing_seen[cycle - sent_at[1 - slot]]++;
          end
          pair_open[slot] = 1'b1;
        end
      end
    end
  endtask

  task automatic check_row_packet();
    int slot;
    int row;
    int index;
    int pivot_seen;
    slot = int'(bc_slot);
    row = slot_row[slot];
    if (!slot_live[slot]) begin
      fail($sformatf("packet for idle slot %0d", slot));
      return;
    end
    if (bc_op != 3'd2) begin
      pair_open[slot] = 1'b0;
    end
    if (bc_op == 3'd2) begin
      pivot_seen = int'(bc_pivot) - 1;
      if (int'(bc_pivot) != row_first_col[row]) begin
        fail($sformatf("start pivot %0d, want %0d", bc_pivot, row_first_col[row]));
      end
    end else begin
      pivot_seen = int'(bc_pivot);
      index = pivot_seen - row_first_col[row];
      checks++;
      if (cycle - sent_at[slot] < latency_min) begin
        latency_min = cycle - sent_at[slot];
      end
      if (cycle - sent_at[slot] > latency_max) begin
        latency_max = cycle - sent_at[slot];
      end
      if (pivot_seen != slot_last[slot] + 1) begin
        fail($sformatf("slot %0d pivot %0d after %0d", slot, pivot_seen, slot_last[slot]));
      end else if (bc_op != want_op[row][index] || bc_data != want_data[row][index]
                   || bc_exp != want_exp[row][index] || bc_xexp != want_xexp[row][index]
                   || bc_xshift != want_xshift[row][index] || bc_rshift != want_rshift[row][index]) begin
        fail($sformatf("row %0d pivot %0d: got op %0d data %030h exp %02h x exp %02h shifts %0d %0d, want op %0d data %030h exp %02h x exp %02h shifts %0d %0d",
                       row, pivot_seen, bc_op, bc_data, bc_exp, bc_xexp, bc_xshift, bc_rshift, want_op[row][index],
                       want_data[row][index], want_exp[row][index], want_xexp[row][index], want_xshift[row][index],
                       want_rshift[row][index]));
      end else begin
        shifted_packets += int'(bc_xshift != 5'd0);
        factor_shifted_packets += int'(bc_rshift != 5'd0);
      end
      if (bc_op == 3'd0) begin
        factor_size[slot] = row_written[row][index];
      end
    end
    if (slot != older_slot && slot_live[older_slot] && !slot_sent_last[older_slot]) begin
      if (slot_last[older_slot] < pivot_seen + 1) begin
        fail($sformatf("order: later slot %0d pivot %0d before earlier pivot %0d", slot, pivot_seen,
                       pivot_seen + 1));
      end
    end
    slot_last[slot] = pivot_seen;
    busy_left[slot] = 2 + ($urandom % 6);
    if (pivot_seen == 83) begin
      slot_sent_last[slot] = 1'b1;
    end else begin
      due_live[slot] = 1'b1;
      due_pivot[slot] = pivot_seen + 1;
      due_row[slot] = row;
      due_at[slot] = cycle + 1 + ($urandom % 5);
      // Half the time the pair is set a chosen distance after the other slot's pair, which
      // is held back where needed, so that every distance from 0 to 12 cycles comes up.
      if (due_live[1 - slot] && ($urandom % 2 == 0)) begin
        if (due_at[1 - slot] < cycle + 1) begin
          due_at[1 - slot] = cycle + 1;
        end
        due_at[slot] = due_at[1 - slot] + spacing_next;
        spacing_next = (spacing_next + 1 + ($urandom % 3 == 0 ? 1 : 0)) % 13;
      end
    end
  endtask

  // BLOCK MODEL
  // Expected packets: 0 start, 1..8 vector packets 0 to 7, 9 hh_measure, 10 hh_update, 11 hh_done.
  localparam int KIND_START = 0;
  localparam int KIND_MEASURE = 9;
  localparam int KIND_UPDATE = 10;
  localparam int KIND_DONE = 11;

  int   blk_kind [500];
  int   blk_col [500];
  int   blk_total = 0;
  int   blk_next = 0;
  int   blk_index = 0;
  logic blk_phase = 1'b0;
  logic blk_done_seen = 1'b0;
  logic blk_kick = 1'b0;
  int   fetch_due = -1;
  int   fetch_q = 0;
  int   stg_pipe_addr [2];
  logic stg_pipe_valid [2];

  // Measure answers. Each cell raises its level after hh_measure, in random order and
  // delay, holds it with its lengths, and drops it when it takes hh_update from its queue.
  // Now and then a drop comes late, past the next column's vector packets.
  logic ms_pending [N];
  logic ms_level [N];
  logic ms_dropping [N];
  int   ms_due [N];
  int   ms_drop_due [N];
  int   ms_q = 0;
  int   late_drops = 0;
  int   measure_waits = 0;
  logic cut_open = 1'b0;
  int   cut_pulses = 0;
  int   cut_columns = 0;
  int   pair_cycle = 0;
  int   ready_cycle = 0;
  logic measure_ready = 1'b0;
  int   last_answer = 0;
  int   column_count = 0;
  int   column_cycles = 0;
  int   block_begin = 0;
  int   block_cycles [MAX_BLOCKS];
  int   column_min = 1000000;
  int   column_max = 0;
  int   answer_min = 1000000;
  int   answer_max = 0;
  logic [19:0] hh_size = 20'd0;
  int   hh_size_q = -1;
  logic hh_size_done = 1'b1;

  task automatic plan_block();
    logic need_start;
    need_start = 1'b1;
    blk_total = 0;
    blk_next = 0;
    for (int q = 0; q < 39; q++) begin
      if (blk_zero[blk_index][q] != 0) begin
        need_start = 1'b1;
      end else begin
        if (need_start) begin
          blk_kind[blk_total] = KIND_START;
          blk_col[blk_total] = q;
          blk_total++;
        end
        for (int step = 1; step <= KIND_UPDATE; step++) begin
          blk_kind[blk_total] = step;
          blk_col[blk_total] = q;
          blk_total++;
        end
        need_start = 1'b0;
      end
    end
    blk_kind[blk_total] = KIND_DONE;
    blk_col[blk_total] = 39;
    blk_total++;
  endtask

  task automatic check_block_packet();
    int q;
    int kind;
    checks++;
    block_checks++;
    if (blk_next >= blk_total) begin
      fail("block: packet after hh_done");
      return;
    end
    q = blk_col[blk_next];
    kind = blk_kind[blk_next];
    blk_next++;
    if (bc_slot != 1'b0 || bc_xexp != 8'd0) begin
      fail($sformatf("block %0d q %0d: slot %0d x exp %02h, want 0", blk_index, q, bc_slot, bc_xexp));
    end
    if (kind == KIND_DONE) begin
      if (bc_op != 3'd5 || bc_pivot != 7'd0 || bc_data != 120'd0 || bc_exp != 8'd0) begin
        fail($sformatf("block %0d: op %0d pivot %0d, want hh_done", blk_index, bc_op, bc_pivot));
      end
      idle_left = 3;
    end else if (kind == KIND_START) begin
      if (bc_op != 3'd2 || int'(bc_pivot) != blk_pivot[blk_index][q] || bc_data != 120'd0 || bc_exp != 8'd0) begin
        fail($sformatf("block %0d q %0d: op %0d pivot %0d, want start %0d", blk_index, q, bc_op, bc_pivot,
                       blk_pivot[blk_index][q]));
      end
      fetch_due = cycle + 2 + ($urandom % 4);
      fetch_q = q;
    end else if (kind < KIND_MEASURE) begin
      if (bc_op != 3'd3 || int'(bc_pivot) != kind - 1 || bc_data != blk_vector[blk_index][q][kind - 1]
          || bc_exp != 8'd0) begin
        fail($sformatf("block %0d q %0d vector %0d: op %0d pivot %0d data %030h exp %02h, want %030h exp 00",
                       blk_index, q, kind - 1, bc_op, bc_pivot, bc_data, bc_exp, blk_vector[blk_index][q][kind - 1]));
      end
    end else if (kind == KIND_MEASURE) begin
      if (bc_op != 3'd6 || int'(bc_pivot) != blk_pivot[blk_index][q] || bc_data != 120'd0
          || bc_exp != blk_new_exp[blk_index][q]) begin
        fail($sformatf("block %0d q %0d measure: op %0d pivot %0d data %030h exp %02h, want exp %02h", blk_index,
                       q, bc_op, bc_pivot, bc_data, bc_exp, blk_new_exp[blk_index][q]));
      end
      for (int cell_index = 0; cell_index < N; cell_index++) begin
        if (ms_level[cell_index]) begin
          fail($sformatf("block %0d q %0d: hh_measure while cell %0d still holds its last measure", blk_index, q,
                         cell_index));
        end
      end
      // The boundary's own time runs from the pair until it is ready to send hh_measure.
      column_cycles += ready_cycle - pair_cycle;
      if (ready_cycle - pair_cycle < column_min) begin
        column_min = ready_cycle - pair_cycle;
      end
      if (ready_cycle - pair_cycle > column_max) begin
        column_max = ready_cycle - pair_cycle;
      end
      measure_ready = 1'b0;
      ms_q = q;
      for (int cell_index = 0; cell_index < N; cell_index++) begin
        ms_pending[cell_index] = 1'b1;
        ms_due[cell_index] = cycle + 1 + ($urandom % 12);
      end
      cut_open = 1'b1;
      cut_pulses = 0;
    end else begin
      if (bc_op != 3'd4 || int'(bc_pivot) != blk_pivot[blk_index][q] || bc_data != blk_update[blk_index][q]
          || bc_exp != blk_new_exp[blk_index][q]) begin
        fail($sformatf("block %0d q %0d update: op %0d pivot %0d data %030h exp %02h, want %030h exp %02h",
                       blk_index, q, bc_op, bc_pivot, bc_data, bc_exp, blk_update[blk_index][q],
                       blk_new_exp[blk_index][q]));
      end
      for (int cell_index = 0; cell_index < N; cell_index++) begin
        if (!ms_level[cell_index]) begin
          fail($sformatf("block %0d q %0d: update before the measure of cell %0d", blk_index, q, cell_index));
        end
        ms_dropping[cell_index] = 1'b1;
        if ($urandom % 16 == 0) begin
          ms_drop_due[cell_index] = cycle + 150 + ($urandom % 150);
          late_drops++;
        end else begin
          ms_drop_due[cell_index] = cycle + 1 + ($urandom % 4);
        end
      end
      if (cut_pulses != blk_cut_want[blk_index][q]) begin
        fail($sformatf("block %0d q %0d: %0d blk_cut pulses, want %0d", blk_index, q, cut_pulses,
                       blk_cut_want[blk_index][q]));
      end
      cut_columns += cut_pulses;
      cut_open = 1'b0;
      hh_size = blk_written[blk_index][q];
      hh_size_q = q;
      hh_size_done = 1'b0;
      column_count++;
      column_cycles += cycle - last_answer;
      if (cycle - last_answer < answer_min) begin
        answer_min = cycle - last_answer;
      end
      if (cycle - last_answer > answer_max) begin
        answer_max = cycle - last_answer;
      end
      idle_left = 3 + ($urandom % 10);
      // The holder of the next pivot column answers the update with its pair.
      if (q < 38) begin
        fetch_due = cycle + 4 + ($urandom % 8);
        fetch_q = q + 1;
      end
    end
  endtask

  function automatic logic [N-1:0] ms_level_bits();
    logic [N-1:0] bits;
    for (int cell_index = 0; cell_index < N; cell_index++) begin
      bits[cell_index] = ms_level[cell_index];
    end
    return bits;
  endfunction

  task automatic drive_measures();
    for (int cell_index = 0; cell_index < N; cell_index++) begin
      if (ms_dropping[cell_index] && cycle >= ms_drop_due[cell_index]) begin
        ms_level[cell_index] = 1'b0;
        ms_dropping[cell_index] = 1'b0;
      end
      if (ms_pending[cell_index] && cycle >= ms_due[cell_index]) begin
        ms_level[cell_index] = 1'b1;
        ms_pending[cell_index] = 1'b0;
        last_answer = cycle;
      end
      // The lengths are garbage while the level is low.
      ms_valid[cell_index] = ms_level[cell_index];
      if (ms_level[cell_index]) begin
        ms_length[cell_index*90 +: 90] = blk_measure[blk_index][ms_q][cell_index];
      end else begin
        ms_length[cell_index*90 +: 90] = {26'($urandom), $urandom, $urandom};
      end
    end
  endtask

  // STIMULUS AND CHECKS, ONE CYCLE AT A TIME
  int rcp_sent = 0;
  int rcp_seen = 0;
  int rcp_due = 0;
  int rcp_asked_at [1024];
  logic rcp_phase = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      // Broadcast checks, on what the DUT launched at the last edge.
      if (bc_valid) begin
        if (full_seen) begin
          fail("broadcast while a cell was full");
        end
        if (blk_phase) begin
          check_block_packet();
        end else begin
          check_row_packet();
        end
      end

      if (rcp_out_valid) begin
        if (rcp_out_m != rcp_want_m[rcp_seen] || rcp_out_e != rcp_want_e[rcp_seen]) begin
          fail($sformatf("reciprocal %0d of %06h e %02h: got %06h %02h, want %06h %02h", rcp_seen,
                         rcp_in_m[rcp_seen], rcp_in_e[rcp_seen], rcp_out_m, rcp_out_e,
                         rcp_want_m[rcp_seen], rcp_want_e[rcp_seen]));
        end
        if (cycle - rcp_asked_at[rcp_seen] != 15) begin
          fail($sformatf("reciprocal %0d came %0d cycles after its request, want 15", rcp_seen,
                         cycle - rcp_asked_at[rcp_seen]));
        end
        checks++;
        rcp_seen++;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (row_done[slot]) begin
          if (!slot_live[slot] || !slot_sent_last[slot]) begin
            fail($sformatf("row_done on slot %0d before its last pivot", slot));
          end
          if (busy_left[slot] > 0) begin
            fail($sformatf("row_done on slot %0d while a cell is busy", slot));
          end
          slot_live[slot] = 1'b0;
          rows_done++;
          if (slot == older_slot) begin
            older_slot = 1 - slot;
          end
        end
      end

      if (blk_done) begin
        if (blk_next < blk_total || idle_left > 0) begin
          fail("blk_done early");
        end
        blk_done_seen = 1'b1;
        block_cycles[blk_index] = cycle - block_begin;
      end

      // The boundary holds hh_measure back while a cell still shows the last measure.
      if (blk_phase && dut.hh_state == dut.HH_MEASURE) begin
        if (!measure_ready) begin
          measure_ready = 1'b1;
          ready_cycle = cycle;
        end
        if (|ms_valid) begin
          measure_waits++;
        end
      end

      // A cut shows between the last measure packet and the update of its column.
      if (blk_cut) begin
        if (!cut_open) begin
          fail("blk_cut outside a measuring pass");
        end
        cut_pulses++;
      end

      // Next cycle's inputs.
      row_start = 1'b0;
      rcp_valid = 1'b0;
      blk_start = blk_kick;
      blk_kick = 1'b0;
      bd_stg_gnt = 1'b0;
      bd_stg_rvalid = stg_pipe_valid[1];
      bd_stg_rdata = stg_pipe_valid[1] ? blk_word[blk_index][stg_pipe_addr[1] - 126] : 128'd0;
      stg_pipe_valid[1] = stg_pipe_valid[0];
      stg_pipe_addr[1] = stg_pipe_addr[0];
      stg_pipe_valid[0] = 1'b0;
      if (bd_stg_req && ($urandom % 4 != 0)) begin
        bd_stg_gnt = 1'b1;
        stg_pipe_valid[0] = 1'b1;
        stg_pipe_addr[0] = int'(bd_stg_addr);
      end

      // Requests come at least 16 cycles apart, mostly at exactly 16.
      if (rcp_phase && rcp_sent < rcp_count && cycle >= rcp_due) begin
        rcp_valid = 1'b1;
        rcp_m = rcp_in_m[rcp_sent];
        rcp_e = rcp_in_e[rcp_sent];
        rcp_asked_at[rcp_sent] = cycle;
        rcp_sent++;
        rcp_due = cycle + 16 + (($urandom % 4 == 0) ? ($urandom % 8) : 0);
      end

      if (rows_phase) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (!slot_live[slot] && next_row < row_limit && !row_start) begin
            row_start = 1'b1;
            row_slot = slot[0];
            row_first = 7'(row_first_col[next_row]);
            row_older = slot_live[1 - slot] ? 1'(1 - slot) : slot[0];
            if (!slot_live[1 - slot]) begin
              older_slot = slot;
            end
            slot_live[slot] = 1'b1;
            slot_row[slot] = next_row;
            slot_last[slot] = -100;
            slot_sent_last[slot] = 1'b0;
            next_row++;
          end
        end
      end

      drive_pairs();

      // The slot and x lanes of a block pair carry nothing, so they are random here.
      if (blk_phase && fetch_due >= 0 && cycle >= fetch_due) begin
        int owner;
        owner = blk_pivot[blk_index][fetch_q] % N;
        pp_valid[owner] = 1'b1;
        pp_slot[owner] = 1'($urandom);
        pp_pivot[owner*7 +: 7] = 7'(blk_pivot[blk_index][fetch_q]);
        pp_diag[owner*24 +: 24] = blk_d[blk_index][fetch_q];
        pp_diag_exp[owner*8 +: 8] = blk_ed[blk_index][fetch_q];
        pp_x[owner*24 +: 24] = 24'($urandom);
        pp_x_exp[owner*8 +: 8] = 8'($urandom);
        fetch_due = -1;
        pair_cycle = cycle;
      end

      drive_measures();

      // Cell queues fill now and then, and cells stay busy a few cycles after each packet.
      if (full_left > 0) begin
        full_left--;
      end else if ($urandom % 100 < 8) begin
        full_left = 1 + ($urandom % 4);
      end
      cell_full = (full_left > 0) ? 4'b0100 : 4'b0000;
      full_seen = |cell_full;
      cell_slot_busy = '0;
      for (int slot = 0; slot < 2; slot++) begin
        if (busy_left[slot] > 0) begin
          busy_left[slot]--;
          cell_slot_busy[2 + slot] = 1'b1;
        end
      end
      if (idle_left > 0) begin
        idle_left--;
      end
      cell_idle = (idle_left > 0) ? 4'b1101 : 4'b1111;

      // Factor row size bits. After a rotate packet the cells show a shorter row while the
      // slot is busy, and then one cell at random shows the whole row. The block fold's
      // update pass counts in slot 0 and is whole once the cells are idle or have all
      // measured the next column.
      if (blk_phase && !hh_size_done && (idle_left == 0 || (&ms_level_bits() && ms_q != hh_size_q))) begin
        hh_size_done = 1'b1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        int holder;
        logic [19:0] whole;
        logic partial;
        holder = $urandom % N;
        whole = (blk_phase && slot == 0) ? hh_size : factor_size[slot];
        partial = blk_phase ? (slot == 0 && !hh_size_done) : (busy_left[slot] > 0);
        for (int cell_index = 0; cell_index < N; cell_index++) begin
          if (partial) begin
            cell_r_size[40*cell_index + 20*slot +: 20] = whole >> (1 + ($urandom % 20));
          end else if (cell_index == holder) begin
            cell_r_size[40*cell_index + 20*slot +: 20] = whole;
          end else begin
            cell_r_size[40*cell_index + 20*slot +: 20] = whole >> ($urandom % 21);
          end
        end
      end

      // Size bits of the row in flight. While a slot is busy the cells have only part of
      // its results, so they show a shorter row. Otherwise one cell at random shows the
      // whole row and the others a part of it.
      for (int slot = 0; slot < 2; slot++) begin
        int holder;
        holder = $urandom % N;
        for (int cell_index = 0; cell_index < N; cell_index++) begin
          if (busy_left[slot] > 0) begin
            cell_x_size[40*cell_index + 20*slot +: 20] = slot_size[slot] >> (1 + ($urandom % 20));
          end else if (cell_index == holder) begin
            cell_x_size[40*cell_index + 20*slot +: 20] = slot_size[slot];
          end else begin
            cell_x_size[40*cell_index + 20*slot +: 20] = slot_size[slot] >> ($urandom % 21);
          end
        end
      end

      // The intake now sees the busy bits that the next edge takes.
      #0 check_intake();
    end
  end

  // SEQUENCE
  int         table_checks = 0;
  int         table_misses = 0;
  logic [4:0] empty_table [TABLE_ROWS];

  task automatic fold_rows(input int limit);
    row_limit = limit;
    rows_phase = 1'b1;
    wait (rows_done == limit || cycle > 200000);
    rows_phase = 1'b0;
    if (rows_done != limit) begin
      fail($sformatf("only %0d of %0d rows done", rows_done, limit));
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic write_headroom(input int row, input int value);
    @(negedge clk);
    bs_size_valid = 1'b1;
    bs_size_row = 7'(row);
    bs_size_headroom = 5'(value);
    @(negedge clk);
    bs_size_valid = 1'b0;
    bs_size_row = 7'($urandom);
    bs_size_headroom = 5'($urandom);
  endtask

  // The table is read inside the boundary, since only later packets show it otherwise.
  task automatic check_table(input string when, input logic [4:0] want [TABLE_ROWS]);
    @(negedge clk);
    table_checks++;
    for (int row = 0; row < TABLE_ROWS; row++) begin
      if (dut.factor_headroom[row] !== want[row]) begin
        table_misses++;
        fail($sformatf("factor row %0d headroom %0d %s, want %0d", row, dut.factor_headroom[row], when, want[row]));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "vectors";
    end
    load_vectors();
    pp_valid = '0;
    pp_slot = '0;
    pp_pivot = '0;
    pp_diag = '0;
    pp_diag_exp = '0;
    pp_x = '0;
    pp_x_exp = '0;
    row_start = 1'b0;
    row_slot = 1'b0;
    row_first = 7'd0;
    row_older = 1'b0;
    blk_start = 1'b0;
    blk_slot = 3'd0;
    ms_valid = '0;
    ms_length = '0;
    for (int cell_index = 0; cell_index < N; cell_index++) begin
      ms_pending[cell_index] = 1'b0;
      ms_level[cell_index] = 1'b0;
      ms_dropping[cell_index] = 1'b0;
      ms_due[cell_index] = 0;
      ms_drop_due[cell_index] = 0;
    end
    cell_full = '0;
    cell_slot_busy = '0;
    cell_x_size = '0;
    cell_r_size = '0;
    clr_start = 1'b0;
    mv_start = 1'b0;
    bs_size_valid = 1'b0;
    bs_size_row = '0;
    bs_size_headroom = '0;
    cell_idle = '1;
    bd_stg_gnt = 1'b0;
    bd_stg_rvalid = 1'b0;
    bd_stg_rdata = '0;
    rcp_valid = 1'b0;
    rcp_m = '0;
    rcp_e = '0;
    full_seen = 1'b0;
    for (int gap = 0; gap < 13; gap++) begin
      spacing_seen[gap] = 0;
    end
    for (int slot = 0; slot < 2; slot++) begin
      pair_open[slot] = 1'b0;
      entered_at[slot] = -100;
      due_live[slot] = 1'b0;
      slot_live[slot] = 1'b0;
      slot_sent_last[slot] = 1'b0;
      busy_left[slot] = 0;
      stg_pipe_valid[slot] = 1'b0;
      stg_pipe_addr[slot] = 0;
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Reciprocals at the fastest rate of the solve.
    rcp_phase = 1'b1;
    wait (rcp_seen == rcp_count || cycle > 30 * rcp_count + 1000);
    rcp_phase = 1'b0;

    // Rows, two in flight.
    fold_rows(early_rows);
    check_table("after the early rows", want_table[AFTER_EARLY]);

    // Marginalization, then the headroom writes of a solve.
    @(negedge clk);
    mv_start = 1'b1;
    @(negedge clk);
    mv_start = 1'b0;
    check_table("after the move", want_table[AFTER_MOVE]);
    for (int index = 0; index < write_count; index++) begin
      write_headroom(write_row[index], write_value[index]);
    end
    check_table("after the writes", want_table[AFTER_WRITES]);

    fold_rows(row_count);
    check_table("after the late rows", want_table[AFTER_LATE]);

    // A bank clear empties every row.
    @(negedge clk);
    clr_start = 1'b1;
    @(negedge clk);
    clr_start = 1'b0;
    for (int row = 0; row < TABLE_ROWS; row++) begin
      empty_table[row] = 5'd20;
    end
    check_table("after the clear", empty_table);

    // IMU blocks, one after the other. Each starts from its own block exponent and from the
    // headroom of its own factor, written as a solve would.
    for (int block = 0; block < blk_count; block++) begin
      repeat (5) @(negedge clk);
      for (int row = 0; row < TABLE_ROWS; row++) begin
        write_headroom(row, int'(blk_table_before[block][row]));
      end
      check_table($sformatf("before block %0d", block), blk_table_before[block]);
      blk_index = block;
      blk_phase = 1'b1;
      blk_done_seen = 1'b0;
      plan_block();
      blk_slot = 3'(blk_slot_value[block]);
      blk_kick = 1'b1;
      block_begin = cycle;
      wait (blk_done_seen || cycle > 400000 * (block + 1));
      if (!blk_done_seen) begin
        fail($sformatf("no blk_done for block %0d", block));
      end
      repeat (20) @(negedge clk);
      check_table($sformatf("after block %0d", block), blk_table_after[block]);
    end
    repeat (5) @(negedge clk);

    $display("pair to broadcast: %0d to %0d cycles, %0d results held by the order rule, %0d by a full cell",
             latency_min, latency_max, order_holds, full_holds);
    if (order_holds == 0 || full_holds == 0) begin
      fail("the order rule or cell_full was never exercised");
    end
    $display("pair spacing: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d pairs at 0 to 12 cycles after the other slot's",
             spacing_seen[0], spacing_seen[1], spacing_seen[2], spacing_seen[3], spacing_seen[4], spacing_seen[5],
             spacing_seen[6], spacing_seen[7], spacing_seen[8], spacing_seen[9], spacing_seen[10], spacing_seen[11],
             spacing_seen[12]);
    $display("intake: %0d pairs, %0d waited one cycle (%0d on a tie), %0d fresh results at the budget limit",
             pair_entries, pair_waits, tie_waits, budget_edge);
    for (int gap = 0; gap < 13; gap++) begin
      if (spacing_seen[gap] == 0) begin
        fail($sformatf("no pair came %0d cycles after the other slot's", gap));
      end
    end
    if (tie_waits == 0 || pair_waits == tie_waits || budget_edge == 0) begin
      fail("a wait on a tie, a wait on a reservation or a result at the budget limit never came up");
    end
    $display("row in flight: %0d rotate packets with x shifted up", shifted_packets);
    if (shifted_packets == 0) begin
      fail("no rotate packet shifted x up");
    end
    $display("factor rows: %0d rotate packets with R shifted up, %0d table checks, %0d entries differ", factor_shifted_packets,
             table_checks, table_misses);
    if (factor_shifted_packets == 0) begin
      fail("no rotate packet shifted R up");
    end
    $display("block column: pair to hh_measure ready %0d to %0d cycles, last measure to hh_update %0d to %0d, %0d cycles a column in the boundary",
             column_min, column_max, answer_min, answer_max, column_cycles / column_count);
    for (int block = 0; block < blk_count; block++) begin
      $display("block %0d: %0d cycles from blk_start to blk_done", block, block_cycles[block]);
    end
    $display("measure drops: %0d late, hh_measure held back for them in %0d cycles", late_drops, measure_waits);
    if (measure_waits == 0) begin
      fail("hh_measure was never held back by a late drop");
    end
    if (cut_columns == 0) begin
      fail("no block row exponent was cut");
    end
    $display("boundary unit: %0d checks (%0d block packets, %0d columns with a cut), %0d rows, %0d reciprocals, %0d misses",
             checks, block_checks, cut_columns, rows_done, rcp_seen, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "boundary unit failed");
    end
    $finish;
  end

endmodule
