// Boundary cell with the four rotation cells, folding rows and IMU blocks against the array model.
`timescale 1ns / 1ps

module tb;

  localparam int N = 4;
  localparam int MAX_ROWS = 256;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // ARRAY
  logic            bc_valid;
  logic [2:0]      bc_op;
  logic            bc_slot;
  logic [6:0]      bc_pivot;
  logic [119:0]    bc_data;
  logic [7:0]      bc_exp;
  logic [7:0]      bc_xexp;
  logic [4:0]      bc_xshift;
  logic [4:0]      bc_rshift;
  logic [N-1:0]    cell_full;
  logic [N-1:0]    pp_valid;
  logic [N-1:0]    pp_slot;
  logic [N*7-1:0]  pp_pivot;
  logic [N*24-1:0] pp_diag;
  logic [N*8-1:0]  pp_diag_exp;
  logic [N*24-1:0] pp_x;
  logic [N*8-1:0]  pp_x_exp;
  logic            ld_valid;
  logic            ld_slot;
  logic            ld_first;
  logic [6:0]      ld_col0;
  logic [119:0]    ld_data;
  logic [7:0]      ld_exp;
  logic [2*N-1:0]  cell_slot_busy;
  logic [40*N-1:0] cell_x_size;
  logic [40*N-1:0] cell_r_size;
  logic            bs_size_valid;
  logic [6:0]      bs_size_row;
  logic [4:0]      bs_size_headroom;
  logic [N-1:0]    cell_idle;
  logic            clr_start;
  logic [N-1:0]    clr_done;
  logic [N-1:0]    mv_done;
  logic [N-1:0]    mv_valid;
  logic [N*7-1:0]  mv_col;
  logic [N*128-1:0] mv_data;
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
  logic [N-1:0]    ms_valid_seen = '0;
  logic [89:0]     ms_held [N];
  logic            bd_stg_req;
  logic            bd_stg_we;
  logic [7:0]      bd_stg_addr;
  logic [127:0]    bd_stg_wdata;
  logic            bd_stg_gnt;
  logic            bd_stg_rvalid;
  logic [N-1:0]    cell_stg_req;
  logic [N-1:0]    cell_stg_we;
  logic [N*8-1:0]  cell_stg_addr;
  logic [N*128-1:0] cell_stg_wdata;
  logic [N-1:0]    cell_stg_gnt;
  logic [N-1:0]    cell_stg_rvalid;
  logic [127:0]    stg_rdata;
  logic [N-1:0]    ext_valid;
  logic            ext_we;
  logic [N*8-1:0]  ext_addr;
  logic [N*128-1:0] ext_rdata;
  logic [N*128-1:0] ext_wdata;
  logic            rcp_out_valid;
  logic [23:0]     rcp_out_m;
  logic [7:0]      rcp_out_e;

  srif_boundary #(.NUM_CELLS(N)) u_boundary (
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
    .mv_start       (1'b0),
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
    .bd_stg_rdata   (stg_rdata),
    .rcp_valid      (1'b0),
    .rcp_m          (24'd0),
    .rcp_e          (8'd0),
    .rcp_out_valid  (rcp_out_valid),
    .rcp_out_m      (rcp_out_m),
    .rcp_out_e      (rcp_out_e)
  );

  for (genvar c = 0; c < N; c++) begin : gen_cells
    localparam int SOURCE = (c + 15) % N;

    srif_rotation_cell #(.NUM_CELLS(N), .CELL(c)) u_cell (
      .clk             (clk),
      .rst             (rst),
      .cg_force        (rst),
      .bc_valid        (bc_valid),
      .bc_op           (bc_op),
      .bc_slot         (bc_slot),
      .bc_pivot        (bc_pivot),
      .bc_data         (bc_data),
      .bc_exp          (bc_exp),
      .bc_xexp         (bc_xexp),
      .bc_xshift       (bc_xshift),
      .bc_rshift       (bc_rshift),
      .cell_full       (cell_full[c]),
      .pp_valid        (pp_valid[c]),
      .pp_slot         (pp_slot[c]),
      .pp_pivot        (pp_pivot[7*c +: 7]),
      .pp_diag         (pp_diag[24*c +: 24]),
      .pp_diag_exp     (pp_diag_exp[8*c +: 8]),
      .pp_x            (pp_x[24*c +: 24]),
      .pp_x_exp        (pp_x_exp[8*c +: 8]),
      .ld_valid        (ld_valid),
      .ld_slot         (ld_slot),
      .ld_first        (ld_first),
      .ld_col0         (ld_col0),
      .ld_data         (ld_data),
      .ld_exp          (ld_exp),
      .cell_slot_busy  (cell_slot_busy[2*c +: 2]),
      .cell_x_size     (cell_x_size[40*c +: 40]),
      .cell_r_size     (cell_r_size[40*c +: 40]),
      .cell_idle       (cell_idle[c]),
      .clr_start       (clr_start),
      .clr_done        (clr_done[c]),
      .mv_start        (1'b0),
      .mv_done         (mv_done[c]),
      .mv_out_valid    (mv_valid[c]),
      .mv_out_col      (mv_col[7*c +: 7]),
      .mv_out_data     (mv_data[128*c +: 128]),
      .mv_in_valid     (mv_valid[SOURCE]),
      .mv_in_col       (mv_col[7*SOURCE +: 7]),
      .mv_in_data      (mv_data[128*SOURCE +: 128]),
      .blk_slot        (blk_slot),
      .ms_valid        (ms_valid[c]),
      .ms_length       (ms_length[90*c +: 90]),
      .cell_stg_req    (cell_stg_req[c]),
      .cell_stg_we     (cell_stg_we[c]),
      .cell_stg_addr   (cell_stg_addr[8*c +: 8]),
      .cell_stg_wdata  (cell_stg_wdata[128*c +: 128]),
      .cell_stg_gnt    (cell_stg_gnt[c]),
      .cell_stg_rvalid (cell_stg_rvalid[c]),
      .cell_stg_rdata  (stg_rdata),
      .ext_valid       (ext_valid[c]),
      .ext_we          (ext_we),
      .ext_addr        (ext_addr[8*c +: 8]),
      .ext_wdata       (ext_wdata[128*c +: 128]),
      .ext_rdata       (ext_rdata[128*c +: 128])
    );
  end

  // S1 AND ITS PORT
  // One grant a cycle, the boundary first, then the cells in order; read data two cycles later.
  logic [127:0] s1 [256];
  logic [2:0]   read_owner [2];
  logic         read_live [2];
  logic [7:0]   read_addr [2];

  always_comb begin
    bd_stg_gnt = 1'b0;
    cell_stg_gnt = '0;
    if (bd_stg_req) begin
      bd_stg_gnt = 1'b1;
    end else begin
      for (int c = N - 1; c >= 0; c--) begin
        if (cell_stg_req[c]) begin
          cell_stg_gnt = '0;
          cell_stg_gnt[c] = 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    read_live[1] <= read_live[0];
    read_owner[1] <= read_owner[0];
    read_addr[1] <= read_addr[0];
    read_live[0] <= 1'b0;
    if (bd_stg_gnt) begin
      read_live[0] <= !bd_stg_we;
      read_owner[0] <= 3'd4;
      read_addr[0] <= bd_stg_addr;
      if (bd_stg_we) begin
        s1[bd_stg_addr] <= bd_stg_wdata;
      end
    end
    for (int c = 0; c < N; c++) begin
      if (cell_stg_gnt[c]) begin
        read_live[0] <= !cell_stg_we[c];
        read_owner[0] <= 3'(c);
        read_addr[0] <= cell_stg_addr[8*c +: 8];
        if (cell_stg_we[c]) begin
          s1[cell_stg_addr[8*c +: 8]] <= cell_stg_wdata[128*c +: 128];
        end
      end
    end
  end

  always_comb begin
    stg_rdata = read_live[1] ? s1[read_addr[1]] : 128'd0;
    bd_stg_rvalid = read_live[1] && (read_owner[1] == 3'd4);
    for (int c = 0; c < N; c++) begin
      cell_stg_rvalid[c] = read_live[1] && (read_owner[1] == 3'(c));
    end
  end

  // VECTORS
  string  vector_dir;
  int     errors = 0;
  int     row_count;
  int     row_first_col [MAX_ROWS];
  int     row_exponent [MAX_ROWS];
  logic [119:0] row_word [MAX_ROWS][17];

  localparam int BLOCKS = 16;
  localparam int KEEP = 0;
  localparam int RESET = 1;
  localparam int LOAD = 2;

  int     block_count;
  int     block_start [BLOCKS];
  int     block_slot [BLOCKS];
  int     block_pivots [BLOCKS];
  int     block_cuts [BLOCKS];
  string  block_name [BLOCKS];
  // Bank images: the prior, after the rows, and the start and end of each block case
  localparam int PRIOR = 0;
  localparam int AFTER_ROWS = 1;
  logic [127:0] image [2 + 2 * BLOCKS][N][256];

  function automatic int start_image(input int b);
    return 2 + 2 * b;
  endfunction

  function automatic int end_image(input int b);
    return 3 + 2 * b;
  endfunction

  logic [127:0] s1_before [BLOCKS][120];
  logic [127:0] s1_after [BLOCKS][120];
  int     block_column [BLOCKS][39];
  logic [89:0] want_shift [BLOCKS][39];
  logic [89:0] want_length [BLOCKS][39][N];

  task automatic read_image(input string name, input int index);
    int fd;
    int code;
    fd = $fopen({vector_dir, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    for (int c = 0; c < N; c++) begin
      for (int w = 0; w < 256; w++) begin
        code = $fscanf(fd, "%h", image[index][c][w]);
      end
    end
    $fclose(fd);
  endtask

  task automatic load_vectors();
    int fd;
    int code;
    int value_a;
    int value_b;
    int value_c;
    int value_d;
    fd = $fopen({vector_dir, "/array_rows.hex"}, "r");
    code = $fscanf(fd, "%h", row_count);
    if (code != 1 || row_count < 1 || row_count > MAX_ROWS) begin
      $fatal(1, "array_rows.hex: %0d rows, the bench holds 1 to %0d", row_count, MAX_ROWS);
    end
    for (int row = 0; row < row_count; row++) begin
      code = $fscanf(fd, "%h %h", value_a, value_b);
      row_first_col[row] = value_a;
      row_exponent[row] = value_b;
      for (int w = 0; w < 17; w++) begin
        code = $fscanf(fd, "%h", row_word[row][w]);
      end
    end
    $fclose(fd);
    read_image("array_prior.hex", PRIOR);
    read_image("array_after_rows.hex", AFTER_ROWS);

    // Block cases: start, slot, folded pivots, cut pulses and name, the S1 words, then for
    // each folded pivot its block column, shift field and the length field of every cell
    fd = $fopen({vector_dir, "/array_blocks.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open array_blocks.hex");
    end
    code = $fscanf(fd, "%h", block_count);
    if (code != 1 || block_count < 1 || block_count > BLOCKS) begin
      $fatal(1, "array_blocks.hex: %0d block cases, the bench holds 1 to %0d", block_count, BLOCKS);
    end
    for (int b = 0; b < block_count; b++) begin
      code = $fscanf(fd, "%h %h %h %h %s", value_a, value_b, value_c, value_d, block_name[b]);
      if (code != 5) begin
        $fatal(1, "array_blocks.hex: no header for block case %0d", b);
      end
      block_start[b] = value_a;
      block_slot[b] = value_b;
      block_pivots[b] = value_c;
      block_cuts[b] = value_d;
      for (int w = 0; w < 120; w++) begin
        code = $fscanf(fd, "%h %h", s1_before[b][w], s1_after[b][w]);
      end
      for (int n = 0; n < block_pivots[b]; n++) begin
        code = $fscanf(fd, "%h %h", block_column[b][n], want_shift[b][n]);
        for (int c = 0; c < N; c++) begin
          code = $fscanf(fd, "%h", want_length[b][n][c]);
        end
        if (code != 1) begin
          $fatal(1, "array_blocks.hex: pivot %0d of block case %s cut short", n, block_name[b]);
        end
      end
    end
    $fclose(fd);
    for (int b = 0; b < block_count; b++) begin
      if (block_start[b] == LOAD) begin
        read_image($sformatf("array_start_%0d.hex", b), start_image(b));
      end
      read_image($sformatf("array_after_%0d.hex", b), end_image(b));
    end
  endtask

  task automatic compare_banks(input string what, input int index);
    int misses;
    misses = 0;
    ext_we = 1'b0;
    for (int w = 0; w < 256 + 2; w++) begin
      @(negedge clk);
      ext_valid = (w < 256) ? '1 : '0;
      for (int c = 0; c < N; c++) begin
        ext_addr[8*c +: 8] = 8'(w);
      end
      if (w >= 2) begin
        for (int c = 0; c < N; c++) begin
          if (ext_rdata[128*c +: 128] !== image[index][c][w - 2]) begin
            misses++;
            if (misses < 6) begin
              $display("MISS %s: bank %0d word %0d got %032h want %032h", what, c, w - 2,
                       ext_rdata[128*c +: 128], image[index][c][w - 2]);
            end
          end
        end
      end
    end
    @(negedge clk);
    ext_valid = '0;
    errors += misses;
    $display("%s: %0d bank words differ", what, misses);
  endtask

  task automatic load_banks(input int index);
    for (int w = 0; w < 256; w++) begin
      @(negedge clk);
      ext_valid = '1;
      ext_we = 1'b1;
      for (int c = 0; c < N; c++) begin
        ext_addr[8*c +: 8] = 8'(w);
        ext_wdata[128*c +: 128] = image[index][c][w];
      end
    end
    @(negedge clk);
    ext_valid = '0;
    ext_we = 1'b0;
  endtask

  // FACTOR ROW HEADROOM
  // Bank words loaded through the port leave the boundary's table alone, so the headroom of
  // every loaded row is written as a solve would write it. After every fold the table must
  // give the rows as the model holds them.
  localparam int TABLE_ROWS = 84;

  task automatic read_headroom(input string name, output logic [4:0] headroom [TABLE_ROWS]);
    int fd;
    int value;
    fd = $fopen({vector_dir, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", name);
    end
    for (int row = 0; row < TABLE_ROWS; row++) begin
      if ($fscanf(fd, "%h", value) != 1) begin
        $fatal(1, "%s: row %0d missing", name, row);
      end
      headroom[row] = 5'(value);
    end
    $fclose(fd);
  endtask

  task automatic load_headroom(input string name);
    logic [4:0] headroom [TABLE_ROWS];
    read_headroom(name, headroom);
    for (int row = 0; row < TABLE_ROWS; row++) begin
      @(negedge clk);
      bs_size_valid = 1'b1;
      bs_size_row = 7'(row);
      bs_size_headroom = headroom[row];
    end
    @(negedge clk);
    bs_size_valid = 1'b0;
  endtask

  task automatic compare_headroom(input string what, input string name);
    logic [4:0] headroom [TABLE_ROWS];
    int misses;
    read_headroom(name, headroom);
    misses = 0;
    for (int row = 0; row < TABLE_ROWS; row++) begin
      if (u_boundary.factor_headroom[row] !== headroom[row]) begin
        misses++;
        if (misses < 6) begin
          $display("MISS %s: factor row %0d headroom %0d, want %0d", what, row, u_boundary.factor_headroom[row],
                   headroom[row]);
        end
      end
    end
    errors += misses;
    $display("%s: %0d factor row headrooms differ", what, misses);
  endtask

  task automatic clear_banks();
    @(negedge clk);
    clr_start = 1'b1;
    @(negedge clk);
    clr_start = 1'b0;
    wait (&clr_done);
  endtask

  // CELL QUEUE MONITORS
  // The boundary decides on cell_full a cycle ahead of its broadcast, so a cell's packet
  // queue fills to its last entry and must never take a packet with no entry free. A
  // finished word is written from the cell's output word, which the next word's first
  // result would overwrite, so the write must be granted by then.
  int queue_full_cycles = 0;
  int cell_misses = 0;

  for (genvar c = 0; c < N; c++) begin : gen_monitor
    always @(posedge clk) begin
      if (!rst) begin
        if (gen_cells[c].u_cell.queue_count == 2'd3) begin
          queue_full_cycles <= queue_full_cycles + 1;
          if (bc_valid && !gen_cells[c].u_cell.queue_pop) begin
            cell_misses <= cell_misses + 1;
            $display("MISS cell %0d took a packet into a full queue at %0t", c, $time);
          end
        end
        if (gen_cells[c].u_cell.complete_pending && gen_cells[c].u_cell.result_r_valid
            && !gen_cells[c].u_cell.complete_grant) begin
          cell_misses <= cell_misses + 1;
          $display("MISS cell %0d overwrote a finished word before its write at %0t", c, $time);
        end
      end
    end
  end

  // BLOCK MONITORS
  string phase = "rows";

  // Every hh_update shift field and every measure packet is compared in pivot order.
  localparam logic [2:0] OP_HH_UPDATE = 3'd4;
  localparam logic [2:0] OP_HH_MEASURE = 3'd6;

  int current = -1;
  int cut_cycles = 0;
  int unknown_cycles = 0;
  int stream_misses = 0;
  int measures_seen = 0;
  int updates_seen = 0;
  int answers_seen [N];
  int measure_base;
  int update_base;
  int answer_base [N];

  task automatic stream_miss(input string what, input int index, input logic [89:0] got, input logic [89:0] want);
    stream_misses++;
    if (stream_misses < 6) begin
      if (current < 0 || index >= block_pivots[current]) begin
        $display("MISS %s: %s outside the folded pivots", phase, what);
      end else begin
        $display("MISS %s, block column %0d: %s got %023h want %023h", phase, block_column[current][index], what,
                 got, want);
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({blk_cut, ms_valid})) begin
        unknown_cycles <= unknown_cycles + 1;
      end
      if (blk_cut === 1'b1) begin
        cut_cycles <= cut_cycles + 1;
      end
      if (bc_valid && bc_op == OP_HH_MEASURE) begin
        measures_seen <= measures_seen + 1;
      end
      if (bc_valid && bc_op == OP_HH_UPDATE) begin
        if (current < 0 || updates_seen - update_base >= block_pivots[current]) begin
          stream_miss("hh_update", updates_seen - update_base, bc_data[89:0], '0);
        end else if (bc_data[89:0] !== want_shift[current][updates_seen - update_base]) begin
          stream_miss("shift field", updates_seen - update_base, bc_data[89:0],
                      want_shift[current][updates_seen - update_base]);
        end
        updates_seen <= updates_seen + 1;
      end
      // A measure packet is a level from the end of the measuring pass to the
      // update, so it is counted at its rising edge and must hold its value.
      for (int c = 0; c < N; c++) begin
        if (ms_valid[c] === 1'b1 && ms_valid_seen[c] && ms_length[90*c +: 90] !== ms_held[c]) begin
          stream_miss($sformatf("cell %0d held ms_length", c), answers_seen[c] - answer_base[c],
                      ms_length[90*c +: 90], ms_held[c]);
        end
        ms_valid_seen[c] <= (ms_valid[c] === 1'b1);
        ms_held[c] <= ms_length[90*c +: 90];
        if (ms_valid[c] === 1'b1 && !ms_valid_seen[c]) begin
          if (current < 0 || answers_seen[c] - answer_base[c] >= block_pivots[current]) begin
            stream_miss($sformatf("cell %0d measure packet", c), answers_seen[c] - answer_base[c],
                        ms_length[90*c +: 90], '0);
          end else if (ms_length[90*c +: 90] !== want_length[current][answers_seen[c] - answer_base[c]][c]) begin
            stream_miss($sformatf("cell %0d ms_length", c), answers_seen[c] - answer_base[c], ms_length[90*c +: 90],
                        want_length[current][answers_seen[c] - answer_base[c]][c]);
          end
          answers_seen[c] <= answers_seen[c] + 1;
        end
      end
    end
  end

  task automatic count_check(input string what, input int got, input int want);
    if (got != want) begin
      errors++;
      $display("MISS %s: %0d %s, want %0d", phase, got, what, want);
    end
  endtask

  task automatic fold_block(input int b);
    int misses;
    int cuts_before;
    int start_cycle;
    phase = {"block ", block_name[b]};
    case (block_start[b])
      RESET: begin
        // Core reset: the array is reset and every bank word cleared.
        @(negedge clk);
        rst = 1'b1;
        repeat (20) @(negedge clk);
        rst = 1'b0;
        clear_banks();
      end
      LOAD: begin
        load_banks(start_image(b));
        load_headroom($sformatf("array_start_%0d_headroom.hex", b));
      end
      default: ;
    endcase
    for (int w = 0; w < 120; w++) begin
      s1[126 + w] = s1_before[b][w];
    end
    current = b;
    cuts_before = cut_cycles;
    measure_base = measures_seen;
    update_base = updates_seen;
    for (int c = 0; c < N; c++) begin
      answer_base[c] = answers_seen[c];
    end
    @(negedge clk);
    blk_slot = 3'(block_slot[b]);
    blk_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    blk_start = 1'b0;
    wait (blk_done);
    $display("%s: %0d pivots folded in %0d cycles", phase, block_pivots[b], cycle - start_cycle);
    repeat (10) @(negedge clk);
    wait (&cell_idle);
    compare_banks(phase, end_image(b));
    compare_headroom(phase, $sformatf("array_after_%0d_headroom.hex", b));

    misses = 0;
    for (int w = 0; w < 120; w++) begin
      if (s1[126 + w] !== s1_after[b][w]) begin
        misses++;
        if (misses < 6) begin
          $display("MISS %s: S1 word %0d got %032h want %032h", phase, 126 + w, s1[126 + w], s1_after[b][w]);
        end
      end
    end
    $display("%s: %0d S1 words differ", phase, misses);
    errors += misses;

    // blk_cut is a one-cycle pulse for each pivot that cuts a row shift
    count_check("cycles of blk_cut", cut_cycles - cuts_before, block_cuts[b]);
    count_check("hh_measure packets", measures_seen - measure_base, block_pivots[b]);
    count_check("hh_update packets", updates_seen - update_base, block_pivots[b]);
    for (int c = 0; c < N; c++) begin
      count_check($sformatf("measure packets of cell %0d", c), answers_seen[c] - answer_base[c], block_pivots[b]);
    end
    current = -1;
    phase = "between blocks";
  endtask

  // ROW SEQUENCE
  // Rows alternate between the slots; a slot is loaded only when its last row is done.
  logic [1:0] in_flight;
  int         started_first_slot;
  int         rows_done;

  int         cycle = 0;
  int         done_cycle [MAX_ROWS];
  int         cut_total;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (row_done[slot]) begin
          in_flight[slot] <= 1'b0;
          done_cycle[rows_done] <= cycle;
          rows_done <= rows_done + 1;
        end
      end
    end
  end

  // DIAGONAL RECURRENCE
  // For every pivot pair of the row folds, from the bank read of R(j,j) (cycle 1, the cycle
  // before pp_valid) to the end of the bc_valid cycle of pivot j's packet. The intake wait
  // runs from the pair's first chance to enter the pipeline (cycle 3) to the first cycle in
  // which no cell is busy with its slot. Both are measured at the ports and never fail the run.
  localparam int BUDGET = 18;
  localparam int LONGEST = 128;

  logic pair_open [2] = '{1'b0, 1'b0};
  logic pair_ready [2];
  int   pair_pivot [2];
  int   pair_cycle [2];
  int   pair_wait [2];
  int   recurrence_count [LONGEST + 1];
  int   wait_count [LONGEST + 1];
  int   recurrence_pairs = 0;
  int   recurrence_total = 0;
  int   recurrence_max = 0;
  int   recurrence_over = 0;
  int   ready_max = 0;
  int   wait_max = 0;
  int   waits_over_one = 0;
  int   row_pairs = 0;

  function automatic logic slot_in_use(input int slot);
    for (int c = 0; c < N; c++) begin
      if (cell_slot_busy[2*c + slot]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst && phase == "rows") begin
      if (bc_valid && bc_op <= 3'd1 && pair_open[bc_slot] && int'(bc_pivot) == pair_pivot[bc_slot]) begin
        automatic int slot = int'(bc_slot);
        automatic int length = cycle - pair_cycle[slot] + 2;
        recurrence_count[(length > LONGEST) ? LONGEST : length]++;
        wait_count[(pair_wait[slot] > LONGEST) ? LONGEST : pair_wait[slot]]++;
        recurrence_pairs++;
        recurrence_total += length;
        recurrence_max = (length > recurrence_max) ? length : recurrence_max;
        recurrence_over += int'(length > BUDGET);
        ready_max = (length - pair_wait[slot] > ready_max) ? length - pair_wait[slot] : ready_max;
        wait_max = (pair_wait[slot] > wait_max) ? pair_wait[slot] : wait_max;
        waits_over_one += int'(pair_wait[slot] > 1);
        pair_open[slot] = 1'b0;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (pair_open[slot] && !pair_ready[slot] && cycle > pair_cycle[slot] && !slot_in_use(slot)) begin
          pair_ready[slot] = 1'b1;
          pair_wait[slot] = cycle - pair_cycle[slot] - 1;
        end
      end

      for (int c = 0; c < N; c++) begin
        if (pp_valid[c]) begin
          automatic int slot = int'(pp_slot[c]);
          pair_open[slot] = 1'b1;
          pair_ready[slot] = 1'b0;
          pair_pivot[slot] = int'(pp_pivot[7*c +: 7]);
          pair_cycle[slot] = cycle;
          row_pairs++;
        end
      end
    end
  end

  function automatic string spread_of(input int counts [LONGEST + 1]);
    string spread;
    spread = "";
    for (int length = 0; length <= LONGEST; length++) begin
      if (counts[length] != 0) begin
        spread = {spread, $sformatf(" %0d:%0d", length, counts[length])};
      end
    end
    return spread;
  endfunction

  task automatic report_recurrence();
    $display("recurrence: %0d of %0d row pairs answered, pairs by cycles (%0d and more counted at %0d):%s",
             recurrence_pairs, row_pairs, LONGEST, LONGEST, spread_of(recurrence_count));
    $display("intake wait: pairs by cycles:%s", spread_of(wait_count));
    $display("FIGURE recurrence_pairs %0d", recurrence_pairs);
    $display("FIGURE recurrence_max %0d", recurrence_max);
    $display("FIGURE recurrence_mean %0d.%02d", recurrence_total / ((recurrence_pairs > 0) ? recurrence_pairs : 1),
             (100 * recurrence_total / ((recurrence_pairs > 0) ? recurrence_pairs : 1)) % 100);
    $display("FIGURE recurrence_over_18 %0d", recurrence_over);
    $display("FIGURE recurrence_max_less_intake_wait %0d", ready_max);
    $display("FIGURE intake_wait_max %0d", wait_max);
    $display("FIGURE intake_wait_over_1 %0d", waits_over_one);
  endtask

  initial begin
    for (int length = 0; length <= LONGEST; length++) begin
      recurrence_count[length] = 0;
      wait_count[length] = 0;
    end
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "vectors";
    end
    load_vectors();
    ld_valid = 1'b0;
    ld_slot = 1'b0;
    ld_first = 1'b0;
    ld_col0 = 7'd0;
    ld_data = '0;
    ld_exp = '0;
    clr_start = 1'b0;
    bs_size_valid = 1'b0;
    bs_size_row = 7'd0;
    bs_size_headroom = 5'd0;
    row_start = 1'b0;
    row_slot = 1'b0;
    row_first = 7'd0;
    row_older = 1'b0;
    blk_start = 1'b0;
    blk_slot = 3'd0;
    ext_valid = '0;
    ext_we = 1'b0;
    ext_addr = '0;
    ext_wdata = '0;
    in_flight = 2'b00;
    rows_done = 0;
    read_live[0] = 1'b0;
    read_live[1] = 1'b0;
    for (int w = 0; w < 256; w++) begin
      s1[w] = 128'd0;
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Clear the banks and load the starting factor (zero unless the case has a prior).
    clear_banks();
    load_banks(PRIOR);
    load_headroom("array_prior_headroom.hex");

    // Fold the rows, two in flight.
    for (int row = 0; row < row_count; row++) begin
      int slot;
      slot = row % 2;
      @(negedge clk);
      while (in_flight[slot] || (cell_slot_busy[slot] | cell_slot_busy[2 + slot] | cell_slot_busy[4 + slot]
                                 | cell_slot_busy[6 + slot])) begin
        @(negedge clk);
      end
      for (int w = 0; w < 17; w++) begin
        ld_valid = 1'b1;
        ld_slot = slot[0];
        ld_first = (w == 0);
        ld_col0 = 7'(5 * w);
        ld_data = row_word[row][w];
        ld_exp = 8'(row_exponent[row]);
        @(negedge clk);
      end
      ld_valid = 1'b0;
      ld_first = 1'b0;
      @(negedge clk);
      row_start = 1'b1;
      row_slot = slot[0];
      row_first = 7'(row_first_col[row]);
      row_older = in_flight[1 - slot] ? 1'(1 - slot) : slot[0];
      in_flight[slot] = 1'b1;
      @(negedge clk);
      row_start = 1'b0;
    end
    wait (rows_done == row_count);
    if (row_count > 3) begin
      $display("rows 3 to %0d: %0d cycles a row", row_count,
               (done_cycle[row_count - 1] - done_cycle[1]) / (row_count - 2));
    end
    repeat (10) @(negedge clk);
    wait (&cell_idle);
    compare_banks("rows", AFTER_ROWS);
    compare_headroom("rows", "array_after_rows_headroom.hex");

    cut_total = 0;
    for (int b = 0; b < block_count; b++) begin
      fold_block(b);
      cut_total += block_cuts[b];
    end
    if (cut_cycles != cut_total) begin
      errors++;
      $display("MISS blk_cut high for %0d cycles in the run, want %0d", cut_cycles, cut_total);
    end
    if (unknown_cycles != 0) begin
      errors++;
      $display("MISS blk_cut or ms_valid unknown in %0d cycles", unknown_cycles);
    end
    if (stream_misses != 0) begin
      errors += stream_misses;
      $display("%0d shift fields and measure packets differ", stream_misses);
    end
    $display("cell queues: %0d cycles full, %0d misses", queue_full_cycles, cell_misses);
    report_recurrence();
    errors += cell_misses;

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", errors);
      $fatal(1, "array run failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout, %0d rows done, in %s", rows_done, phase);
    $fatal(1, "timeout");
  end

endmodule
