// Array testbench: all rotation cells with a scripted boundary, checked against the array model.
module tb #(
  parameter int N = 4
);

  localparam int MAX_PAIRS = 8192;
  localparam int MAX_MEASURES = 256;
  localparam int QUEUE_DEPTH = 3;       // packet queue entries of the cell

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // CELL SIGNALS
  logic             bc_valid;
  logic [2:0]       bc_op;
  logic             bc_slot;
  logic [6:0]       bc_pivot;
  logic [119:0]     bc_data;
  logic [7:0]       bc_exp;
  logic [7:0]       bc_xexp;
  logic [4:0]       bc_xshift;
  logic [4:0]       bc_rshift;
  logic [N-1:0]     cell_full;
  logic [N-1:0]     pp_valid;
  logic [N-1:0]     pp_slot;
  logic [6:0]       pp_pivot    [N];
  logic [23:0]      pp_diag     [N];
  logic [7:0]       pp_diag_exp [N];
  logic [23:0]      pp_x        [N];
  logic [7:0]       pp_x_exp    [N];
  logic             ld_valid;
  logic             ld_slot;
  logic             ld_first;
  logic [6:0]       ld_col0;
  logic [119:0]     ld_data;
  logic [7:0]       ld_exp;
  logic [1:0]       slot_busy   [N];
  logic [39:0]      x_size      [N];
  logic [39:0]      r_size      [N];
  logic [N-1:0]     cell_idle;
  logic             clr_start;
  logic [N-1:0]     clr_done;
  logic             mv_start;
  logic [N-1:0]     mv_done;
  logic [N-1:0]     mv_out_valid;
  logic [6:0]       mv_out_col  [N];
  logic [127:0]     mv_out_data [N];
  logic [N-1:0]     ext_valid;
  logic             ext_we;
  logic [7:0]       ext_addr;
  logic [127:0]     ext_wdata;
  logic [127:0]     ext_rdata   [N];
  logic [2:0]       blk_slot;
  logic [N-1:0]     ms_valid;
  logic [89:0]      ms_length   [N];

  int               cell_errors [N];
  int               queue_full_cycles = 0;
  logic             compare_now;
  logic [127:0]     expect_image [N*256];
  logic [127:0]     expect_stage [120];

  // STAGING MODEL
  // Cells in index order, granted in the cycle of the request, read data two cycles later.
  logic [N-1:0]     stg_req;
  logic [N-1:0]     stg_we;
  logic [7:0]       stg_addr  [N];
  logic [127:0]     stg_wdata [N];
  logic [N-1:0]     stg_gnt;
  logic [N-1:0]     stg_rvalid;
  logic [N-1:0]     read_tag [2];
  logic [127:0]     read_data [2];
  logic [127:0]     stage_mem [256];
  logic [127:0]     stg_rdata;
  int               stg_pick;

  always_comb begin
    stg_gnt  = '0;
    stg_pick = -1;
    for (int c = N - 1; c >= 0; c--) begin
      if (stg_req[c]) begin
        stg_pick = c;
      end
    end
    if (stg_pick >= 0) begin
      stg_gnt[stg_pick] = 1'b1;
    end
  end

  always @(posedge clk) begin
    read_tag[0]  <= stg_gnt & ~stg_we;
    read_tag[1]  <= read_tag[0];
    read_data[1] <= read_data[0];
    if (stg_pick >= 0) begin
      if (stg_we[stg_pick]) begin
        stage_mem[stg_addr[stg_pick]] <= stg_wdata[stg_pick];
      end
      read_data[0] <= stage_mem[stg_addr[stg_pick]];
    end
  end

  assign stg_rvalid = read_tag[1];
  assign stg_rdata  = read_data[1];

  for (genvar c = 0; c < N; c++) begin : gen_cells
    localparam int SOURCE = (c + 15) % N;

    srif_rotation_cell #(.NUM_CELLS(N), .CELL(c)) u_cell (
      .clk            (clk),
      .rst            (rst),
      .cg_force       (rst),
      .bc_valid       (bc_valid),
      .bc_op          (bc_op),
      .bc_slot        (bc_slot),
      .bc_pivot       (bc_pivot),
      .bc_data        (bc_data),
      .bc_exp         (bc_exp),
      .bc_xexp        (bc_xexp),
      .bc_xshift      (bc_xshift),
      .bc_rshift      (bc_rshift),
      .cell_full      (cell_full[c]),
      .pp_valid       (pp_valid[c]),
      .pp_slot        (pp_slot[c]),
      .pp_pivot       (pp_pivot[c]),
      .pp_diag        (pp_diag[c]),
      .pp_diag_exp    (pp_diag_exp[c]),
      .pp_x           (pp_x[c]),
      .pp_x_exp       (pp_x_exp[c]),
      .ld_valid       (ld_valid),
      .ld_slot        (ld_slot),
      .ld_first       (ld_first),
      .ld_col0        (ld_col0),
      .ld_data        (ld_data),
      .ld_exp         (ld_exp),
      .cell_slot_busy (slot_busy[c]),
      .cell_x_size    (x_size[c]),
      .cell_r_size    (r_size[c]),
      .cell_idle      (cell_idle[c]),
      .clr_start      (clr_start),
      .clr_done       (clr_done[c]),
      .mv_start       (mv_start),
      .mv_done        (mv_done[c]),
      .mv_out_valid   (mv_out_valid[c]),
      .mv_out_col     (mv_out_col[c]),
      .mv_out_data    (mv_out_data[c]),
      .mv_in_valid    (mv_out_valid[SOURCE]),
      .mv_in_col      (mv_out_col[SOURCE]),
      .mv_in_data     (mv_out_data[SOURCE]),
      .blk_slot       (blk_slot),
      .ms_valid       (ms_valid[c]),
      .ms_length      (ms_length[c]),
      .cell_stg_req   (stg_req[c]),
      .cell_stg_we    (stg_we[c]),
      .cell_stg_addr  (stg_addr[c]),
      .cell_stg_wdata (stg_wdata[c]),
      .cell_stg_gnt   (stg_gnt[c]),
      .cell_stg_rvalid(stg_rvalid[c]),
      .cell_stg_rdata (stg_rdata),
      .ext_valid      (ext_valid[c]),
      .ext_we         (ext_we),
      .ext_addr       (ext_addr),
      .ext_wdata      (ext_wdata),
      .ext_rdata      (ext_rdata[c])
    );

    // BANK COMPARE
    always @(posedge clk) begin
      if (compare_now) begin
        for (int w = 0; w < 256; w++) begin
          if (u_cell.u_bank.u_macro.mem[w] !== expect_image[c*256 + w]) begin
            if (cell_errors[c] < 8) begin
              $display("MISMATCH bank %0d word %0d: got %032x expected %032x", c, w,
                       u_cell.u_bank.u_macro.mem[w], expect_image[c*256 + w]);
            end
            cell_errors[c] = cell_errors[c] + 1;
          end
        end
      end
    end

    // QUEUE DEPTH
    // A packet that arrives at a full queue with no entry leaving in that cycle would
    // overwrite one still in use.
    always @(posedge clk) begin
      if (!rst && bc_valid && u_cell.queue_count == 2'(QUEUE_DEPTH) && !u_cell.queue_pop) begin
        if (cell_errors[c] < 8) begin
          $display("QUEUE OVERFLOW cell %0d at %0t", c, $time);
        end
        cell_errors[c] = cell_errors[c] + 1;
      end
      if (!rst && u_cell.queue_count == 2'(QUEUE_DEPTH)) begin
        queue_full_cycles = queue_full_cycles + 1;
      end
    end

    // WRITE-BACK
    // A finished word is written from the output word, so the write must be granted before
    // the next word's first result overwrites a lane.
    always @(posedge clk) begin
      if (!rst && u_cell.complete_pending && u_cell.result_r_valid && !u_cell.complete_grant) begin
        if (cell_errors[c] < 8) begin
          $display("WRITE-BACK LATE cell %0d at %0t", c, $time);
        end
        cell_errors[c] = cell_errors[c] + 1;
      end
    end

    // SLOT BUSY
    // A row packet of a slot in the queue keeps that slot busy one cycle later.
    logic [1:0] queued;
    logic [1:0] queued_before;
    logic [1:0] entry;

    always_comb begin
      queued = '0;
      entry = '0;
      for (int n = 0; n < QUEUE_DEPTH; n++) begin
        entry = 2'((u_cell.queue_rd_ptr + n) % QUEUE_DEPTH);
        if (n < u_cell.queue_count && u_cell.queue_op[entry] <= 3'd2) begin
          queued[u_cell.queue_slot[entry]] = 1'b1;
        end
      end
    end

    always @(posedge clk) begin
      if (rst) begin
        queued_before <= '0;
      end else begin
        queued_before <= queued;
        for (int s = 0; s < 2; s++) begin
          if (queued_before[s] && !slot_busy[c][s]) begin
            if (cell_errors[c] < 8) begin
              $display("BUSY MISSING cell %0d slot %0d at %0t", c, s, $time);
            end
            cell_errors[c] = cell_errors[c] + 1;
          end
        end
      end
    end
  end

  // EXPECTED PIVOT PAIRS
  logic [6:0]  expect_pivot [2][MAX_PAIRS];
  logic [23:0] expect_diag  [2][MAX_PAIRS];
  logic [7:0]  expect_dexp  [2][MAX_PAIRS];
  logic [23:0] expect_x     [2][MAX_PAIRS];
  logic [7:0]  expect_xexp  [2][MAX_PAIRS];
  logic        expect_care  [2][MAX_PAIRS];
  logic [19:0] expect_size  [2][MAX_PAIRS];
  int          expect_count [2];
  int          pair_count   [2];
  int          pair_errors;

  initial begin
    int fd;
    int slot;
    int pivot;
    int diag;
    int dexp;
    int x;
    int xexp;
    int care;
    int size;
    string folder;
    expect_count[0] = 0;
    expect_count[1] = 0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    fd = $fopen({folder, "/pairs.txt"}, "r");
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h", slot, pivot, diag, dexp, x, xexp, care, size) == 8) begin
      if (expect_count[slot] == MAX_PAIRS) begin
        $display("FAIL cell array: more than %0d pivot pairs for slot %0d", MAX_PAIRS, slot);
        $error("too many pair vectors");
        $finish;
      end
      expect_care[slot][expect_count[slot]]  = 1'(care);
      expect_size[slot][expect_count[slot]]  = 20'(size);
      expect_pivot[slot][expect_count[slot]] = 7'(pivot);
      expect_diag[slot][expect_count[slot]]  = 24'(diag);
      expect_dexp[slot][expect_count[slot]]  = 8'(dexp);
      expect_x[slot][expect_count[slot]]     = 24'(x);
      expect_xexp[slot][expect_count[slot]]  = 8'(xexp);
      expect_count[slot] = expect_count[slot] + 1;
    end
    $fclose(fd);
  end

  always @(posedge clk) begin
    if (rst) begin
      pair_count[0] <= 0;
      pair_count[1] <= 0;
      pair_errors   <= 0;
    end else begin
      for (int c = 0; c < N; c++) begin
        if (pp_valid[c]) begin
          automatic int s = int'(pp_slot[c]);
          automatic int n = pair_count[s];
          if (n >= expect_count[s] || pp_pivot[c] !== expect_pivot[s][n] || pp_diag[c] !== expect_diag[s][n]
              || pp_diag_exp[c] !== expect_dexp[s][n]
              || (expect_care[s][n] && (pp_x[c] !== expect_x[s][n] || pp_x_exp[c] !== expect_xexp[s][n]))) begin
            $display("PAIR MISMATCH cell %0d slot %0d #%0d: pivot %0d diag %06x/%02x x %06x/%02x, expected pivot %0d diag %06x/%02x x %06x/%02x",
                     c, s, n, pp_pivot[c], pp_diag[c], pp_diag_exp[c], pp_x[c], pp_x_exp[c],
                     expect_pivot[s][n], expect_diag[s][n], expect_dexp[s][n], expect_x[s][n], expect_xexp[s][n]);
            pair_errors <= pair_errors + 1;
          end
          pair_count[s] <= pair_count[s] + 1;
        end
      end
    end
  end

  // ROW SIZE
  // The boundary takes the size bits of a slot, ORed over the cells, once its pair is in and
  // no cell has work of the slot left. They must then give the row in flight as the model
  // holds it at that pivot.
  int size_checks = 0;
  int size_errors = 0;
  int row_pairs = 0;

  function automatic logic slot_in_use(input int slot);
    for (int c = 0; c < N; c++) begin
      if (slot_busy[c][slot]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_size(input int slot, input int index);
    logic [19:0] size;
    size = '0;
    for (int c = 0; c < N; c++) begin
      size = size | x_size[c][20*slot +: 20];
    end
    size_checks++;
    if (size !== expect_size[slot][index]) begin
      size_errors++;
      if (size_errors < 8) begin
        $display("SIZE MISMATCH slot %0d pair #%0d pivot %0d at %0t: %05x, expected %05x", slot, index,
                 expect_pivot[slot][index], $time, size, expect_size[slot][index]);
      end
    end
  endtask

  // FACTOR ROW SIZE
  // A rotate packet opens a window of its slot, and an update packet one of slot 0. By the
  // packet that opens the slot's next window, every cell must show the size bits of the
  // factor row words it wrote in the window, which is the row as the model left it.
  localparam int MAX_WINDOWS = 8192;

  logic [6:0]  window_row  [2][MAX_WINDOWS];
  logic [19:0] window_size [2][MAX_WINDOWS][N];
  int          window_count [2];
  int          window_open [2];
  int          window_checks = 0;
  int          window_errors = 0;

  initial begin
    int fd;
    int slot;
    int row;
    logic [19:0] size [N];
    string folder;
    window_count[0] = 0;
    window_count[1] = 0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    fd = $fopen({folder, "/row_sizes.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL cell array: no row_sizes.txt in %s", folder);
      $error("no row size vectors");
      $finish;
    end
    while ($fscanf(fd, "%h %h", slot, row) == 2) begin
      for (int c = 0; c < N; c++) begin
        if ($fscanf(fd, "%h", size[c]) != 1) begin
          $display("FAIL cell array: row_sizes.txt line %0d of slot %0d cut short", window_count[slot], slot);
          $error("row size vectors cut short");
          $finish;
        end
      end
      if (window_count[slot] == MAX_WINDOWS) begin
        $display("FAIL cell array: more than %0d row size windows for slot %0d", MAX_WINDOWS, slot);
        $error("too many row size vectors");
        $finish;
      end
      window_row[slot][window_count[slot]] = 7'(row);
      window_size[slot][window_count[slot]] = size;
      window_count[slot] = window_count[slot] + 1;
    end
    $fclose(fd);
  end

  task automatic check_window(input int slot);
    int n;
    n = window_open[slot] - 1;
    window_checks++;
    for (int c = 0; c < N; c++) begin
      if (r_size[c][20*slot +: 20] !== window_size[slot][n][c]) begin
        window_errors++;
        if (window_errors < 8) begin
          $display("ROW SIZE MISMATCH cell %0d slot %0d window #%0d row %0d at %0t: %05x, expected %05x", c, slot,
                   n, window_row[slot][n], $time, r_size[c][20*slot +: 20], window_size[slot][n][c]);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      window_open[0] <= 0;
      window_open[1] <= 0;
    end else if (bc_valid && (bc_op == 3'd0 || bc_op == 3'd4)) begin
      automatic int s = (bc_op == 3'd4) ? 0 : int'(bc_slot);
      automatic int n = window_open[s];
      if (n > 0) begin
        check_window(s);
      end
      if (n >= window_count[s] || bc_pivot !== window_row[s][n]) begin
        window_errors++;
        $display("ROW SIZE WINDOW slot %0d #%0d opened by pivot %0d, expected %0d", s, n, bc_pivot,
                 n < window_count[s] ? int'(window_row[s][n]) : -1);
      end
      window_open[s] <= n + 1;
    end
  end

  // EXPECTED MEASURE PACKETS
  // One per cell and hh_measure, in the order of the packets.
  logic [89:0] expect_length [N][MAX_MEASURES];
  int          expect_measures [N];
  int          measure_count [N];
  int          measure_errors;

  initial begin
    int fd;
    int index;
    logic [89:0] field;
    string folder;
    for (int c = 0; c < N; c++) begin
      expect_measures[c] = 0;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    fd = $fopen({folder, "/measures.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL cell array: no measures.txt in %s", folder);
      $error("no measure vectors");
      $finish;
    end
    while ($fscanf(fd, "%h %h", index, field) == 2) begin
      if (expect_measures[index] == MAX_MEASURES) begin
        $display("FAIL cell array: more than %0d measure packets for cell %0d", MAX_MEASURES, index);
        $error("too many measure vectors");
        $finish;
      end
      expect_length[index][expect_measures[index]] = field;
      expect_measures[index] = expect_measures[index] + 1;
    end
    $fclose(fd);
  end

  // ms_valid is a level: it rises at the end of the measuring pass, ms_length stays put
  // while it is high, and it falls when the cell takes the update packet, which is at
  // most UPDATE_TAKE cycles after its broadcast here.
  localparam int UPDATE_TAKE = 3;

  logic [N-1:0] ms_before;
  logic [89:0]  ms_held [N];
  int           updates_sent;
  int           update_age;

  always @(posedge clk) begin
    if (rst) begin
      updates_sent <= 0;
      update_age   <= 0;
    end else if (bc_valid && bc_op == 3'd4) begin
      updates_sent <= updates_sent + 1;
      update_age   <= 0;
    end else begin
      update_age <= update_age + 1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < N; c++) begin
        measure_count[c] <= 0;
      end
      ms_before      <= '0;
      measure_errors <= 0;
    end else begin
      ms_before <= ms_valid;
      for (int c = 0; c < N; c++) begin
        automatic int n = measure_count[c];
        if (ms_valid[c] && !ms_before[c]) begin
          if (n >= expect_measures[c] || ms_length[c] !== expect_length[c][n]) begin
            $display("MEASURE MISMATCH cell %0d #%0d: %023x, expected %023x", c, n, ms_length[c],
                     n < expect_measures[c] ? expect_length[c][n] : 90'd0);
            measure_errors <= measure_errors + 1;
          end
          if (updates_sent != n) begin
            $display("MEASURE EARLY cell %0d #%0d: %0d update packets sent", c, n, updates_sent);
            measure_errors <= measure_errors + 1;
          end
          ms_held[c]       <= ms_length[c];
          measure_count[c] <= n + 1;
        end else if (ms_valid[c] && ms_length[c] !== ms_held[c]) begin
          $display("MEASURE CHANGED cell %0d #%0d at %0t: %023x, held %023x", c, n - 1, $time, ms_length[c],
                   ms_held[c]);
          measure_errors <= measure_errors + 1;
        end
        if (!ms_valid[c] && ms_before[c] && updates_sent != n) begin
          $display("MEASURE DROPPED cell %0d #%0d at %0t before its update packet", c, n - 1, $time);
          measure_errors <= measure_errors + 1;
        end
        if (ms_valid[c] && ms_before[c] && updates_sent == n && update_age >= UPDATE_TAKE) begin
          $display("MEASURE KEPT cell %0d #%0d at %0t after its update packet", c, n - 1, $time);
          measure_errors <= measure_errors + 1;
        end
      end
    end
  end

  // DRIVER
  // With +lookahead the driver decides on cell_full of the cycle before, as the boundary
  // does, and sends packets on consecutive cycles, which fills the queue to its last entry.
  int cycle;
  int packets;
  int first_packet_cycle;
  bit lookahead;
  bit sent_last;
  logic full_before = 1'b0;

  always @(posedge clk) begin
    full_before <= |cell_full;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      quiet = (&cell_idle && !bc_valid) ? quiet + 1 : 0;
    end
  endtask

  initial begin
    int fd;
    string folder;
    string command;
    string name;
    int op;
    int slot;
    int pivot;
    int exp_value;
    int xexp_value;
    int xshift_value;
    int rshift_value;
    logic [119:0] data;
    int dep_slot;
    int dep_count;
    int latency;
    int first;
    int col0;
    int number;
    int address;
    int errors;
    int busy;
    int count;
    logic [127:0] word;

    cycle = 0;
    packets = 0;
    compare_now = 1'b0;
    bc_valid = 1'b0;
    bc_op = '0;
    bc_slot = '0;
    bc_pivot = '0;
    bc_data = '0;
    bc_exp = '0;
    bc_xexp = '0;
    bc_xshift = '0;
    bc_rshift = '0;
    ld_valid = 1'b0;
    ld_slot = 1'b0;
    ld_first = 1'b0;
    ld_col0 = '0;
    ld_data = '0;
    ld_exp = '0;
    clr_start = 1'b0;
    mv_start = 1'b0;
    ext_valid = '0;
    ext_we = 1'b0;
    ext_addr = '0;
    ext_wdata = '0;
    blk_slot = '0;
    for (int c = 0; c < N; c++) begin
      cell_errors[c] = 0;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    wait_cycles(20);
    rst = 1'b0;
    wait_cycles(2);

    lookahead = $test$plusargs("lookahead");
    sent_last = 1'b0;
    fd = $fopen({folder, "/events.txt"}, "r");
    while ($fscanf(fd, "%s", command) == 1) begin
      if (command != "P") begin
        sent_last = 1'b0;
      end
      if (command == "Q") begin
        break;
      end else if (command == "C") begin
        @(negedge clk);
        clr_start = 1'b1;
        @(negedge clk);
        clr_start = 1'b0;
        while (!(&clr_done)) @(negedge clk);
      end else if (command == "M") begin
        wait_idle();
        @(negedge clk);
        mv_start = 1'b1;
        @(negedge clk);
        mv_start = 1'b0;
        while (!(&mv_done)) @(negedge clk);
      end else if (command == "W") begin
        void'($fscanf(fd, "%h", slot));
        wait_cycles(3);
        busy = 1;
        while (busy != 0) begin
          @(negedge clk);
          busy = 0;
          for (int c = 0; c < N; c++) begin
            if (slot_busy[c][slot]) begin
              busy = 1;
            end
          end
        end
      end else if (command == "L") begin
        void'($fscanf(fd, "%h %h %h %h %h", slot, first, col0, exp_value, data));
        @(negedge clk);
        ld_valid = 1'b1;
        ld_slot  = 1'(slot);
        ld_first = 1'(first);
        ld_col0  = 7'(col0);
        ld_exp   = 8'(exp_value);
        ld_data  = data;
        @(negedge clk);
        ld_valid = 1'b0;
      end else if (command == "P") begin
        void'($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h", op, slot, pivot, exp_value, xexp_value, data, xshift_value,
                      rshift_value, dep_slot, dep_count, latency));
        // A rotate or skip packet also waits, as at the boundary, until no cell has work of
        // its slot left.
        if (pair_count[dep_slot] < dep_count || (op <= 1 && dep_count > 0 && slot_in_use(slot))) begin
          while (pair_count[dep_slot] < dep_count) @(negedge clk);
          while (op <= 1 && dep_count > 0 && slot_in_use(slot)) @(negedge clk);
          if (op <= 1 && dep_count > 0) begin
            check_size(dep_slot, dep_count - 1);
          end
          wait_cycles(latency);
          @(negedge clk);
        end else begin
          if (op <= 1 && dep_count > 0) begin
            check_size(dep_slot, dep_count - 1);
          end
          if (!(lookahead && sent_last)) begin
            @(negedge clk);
          end
        end
        while (lookahead ? full_before : |cell_full) @(negedge clk);
        if (packets == 0) begin
          first_packet_cycle = cycle;
        end
        bc_valid = 1'b1;
        bc_op    = 3'(op);
        bc_slot  = 1'(slot);
        bc_pivot = 7'(pivot);
        bc_exp   = 8'(exp_value);
        bc_xexp  = 8'(xexp_value);
        bc_xshift = 5'(xshift_value);
        bc_rshift = 5'(rshift_value);
        bc_data  = data;
        packets  = packets + 1;
        @(negedge clk);
        bc_valid = 1'b0;
        sent_last = 1'b1;
      end else if (command == "D") begin
        void'($fscanf(fd, "%d", number));
        wait_idle();
        $sformat(name, "%s/image_%0d.hex", folder, number);
        $readmemh(name, expect_image);
        @(negedge clk);
        compare_now = 1'b1;
        @(negedge clk);
        compare_now = 1'b0;
        errors = 0;
        for (int c = 0; c < N; c++) begin
          errors = errors + cell_errors[c];
        end
        $display("IMAGE %0d compared at cycle %0d, %0d mismatches so far", number, cycle, errors);
      end else if (command == "K") begin
        $display("MARK cycle %0d", cycle);
      end else if (command == "I") begin
        wait_idle();
      end else if (command == "B") begin
        void'($fscanf(fd, "%h", slot));
        blk_slot = 3'(slot);
        $display("BLOCK slot %0d from cycle %0d", slot, cycle);
      end else if (command == "A") begin
        // The update waits for the measure packet of every cell.
        void'($fscanf(fd, "%h %h", count, latency));
        busy = 1;
        while (busy != 0) begin
          @(negedge clk);
          busy = 0;
          for (int c = 0; c < N; c++) begin
            if (measure_count[c] < count) begin
              busy = 1;
            end
          end
        end
        wait_cycles(latency);
      end else if (command == "S") begin
        void'($fscanf(fd, "%h %h", address, word));
        stage_mem[address] = word;
      end else if (command == "T") begin
        void'($fscanf(fd, "%d", number));
        wait_idle();
        $sformat(name, "%s/stage_%0d.hex", folder, number);
        $readmemh(name, expect_stage);
        errors = 0;
        for (int w = 0; w < 120; w++) begin
          if (stage_mem[126 + w] !== expect_stage[w]) begin
            if (errors < 8) begin
              $display("STAGE MISMATCH word %0d: got %032x expected %032x", 126 + w, stage_mem[126 + w], expect_stage[w]);
            end
            errors = errors + 1;
          end
        end
        cell_errors[0] = cell_errors[0] + errors;
        $display("STAGE %0d compared at cycle %0d, %0d mismatches", number, cycle, errors);
      end else if (command == "Y") begin
        void'($fscanf(fd, "%h %h", address, word));
        @(negedge clk);
        ext_valid = '1;
        ext_we    = 1'b1;
        ext_addr  = 8'(address);
        ext_wdata = word;
        @(negedge clk);
        ext_valid = '0;
        ext_we    = 1'b0;
        for (int c = 0; c < N; c++) begin
          expect_image[c*256 + address] = word;
        end
      end else if (command == "E") begin
        void'($fscanf(fd, "%h %h %h", number, address, word));
        wait_idle();
        @(negedge clk);
        ext_valid = '0;
        ext_valid[number] = 1'b1;
        ext_we    = 1'b1;
        ext_addr  = 8'(address);
        ext_wdata = word;
        @(negedge clk);
        ext_valid = '0;
        ext_we    = 1'b0;
        expect_image[number*256 + address] = word;
      end else if (command == "X") begin
        void'($fscanf(fd, "%h", address));
        @(negedge clk);
        ext_valid = '1;
        ext_we    = 1'b0;
        ext_addr  = 8'(address);
        @(negedge clk);
        ext_valid = '0;
        @(negedge clk);
        for (int c = 0; c < N; c++) begin
          if (ext_rdata[c] !== expect_image[c*256 + address]) begin
            $display("EXT MISMATCH bank %0d word %0d: %032x", c, address, ext_rdata[c]);
            cell_errors[c] = cell_errors[c] + 1;
          end
        end
      end
    end
    $fclose(fd);
    wait_idle();

    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < expect_count[s]; n++) begin
        row_pairs += int'(expect_care[s][n]);
      end
    end
    $display("row size: %0d of %0d row pairs checked, %0d mismatches", size_checks, row_pairs, size_errors);
    for (int s = 0; s < 2; s++) begin
      if (window_open[s] > 0) begin
        check_window(s);
      end
    end
    $display("factor row size: %0d of %0d windows checked, %0d mismatches", window_checks,
             window_count[0] + window_count[1], window_errors);
    errors = pair_errors + measure_errors + size_errors + window_errors;
    if (window_open[0] != window_count[0] || window_open[1] != window_count[1]
        || window_checks != window_count[0] + window_count[1]) begin
      $display("ROW SIZE COUNT %0d and %0d windows opened, %0d checked, for %0d and %0d expected", window_open[0],
               window_open[1], window_checks, window_count[0], window_count[1]);
      errors = errors + 1;
    end
    if (size_checks != row_pairs) begin
      $display("SIZE COUNT %0d checks for %0d row pairs", size_checks, row_pairs);
      errors = errors + 1;
    end
    for (int c = 0; c < N; c++) begin
      errors = errors + cell_errors[c];
      if (measure_count[c] != expect_measures[c]) begin
        $display("MEASURE COUNT cell %0d: %0d of %0d", c, measure_count[c], expect_measures[c]);
        errors = errors + 1;
      end
      if (ms_valid[c]) begin
        $display("MEASURE HELD cell %0d at the end", c);
        errors = errors + 1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (pair_count[s] != expect_count[s]) begin
        $display("PAIR COUNT slot %0d: %0d of %0d", s, pair_count[s], expect_count[s]);
        errors = errors + 1;
      end
    end
    $display("packets %0d, cycles %0d, %0d cycles with a full queue", packets, cycle - first_packet_cycle,
             queue_full_cycles);
    if (lookahead && queue_full_cycles == 0) begin
      $display("LOOKAHEAD no queue was ever full");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS cell array");
    end else begin
      $display("FAIL cell array: %0d errors", errors);
      $error("cell array mismatches");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000000;
    $display("FAIL cell array: timeout");
    $error("timeout");
    $finish;
  end

endmodule
