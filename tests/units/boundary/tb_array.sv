// Boundary cell with the four rotation cells, folding rows and an IMU block against the array model.
`timescale 1ns / 1ps

module tb;

  localparam int N = 4;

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
    .cell_full      (cell_full),
    .cell_slot_busy (cell_slot_busy),
    .cell_idle      (cell_idle),
    .bc_valid       (bc_valid),
    .bc_op          (bc_op),
    .bc_slot        (bc_slot),
    .bc_pivot       (bc_pivot),
    .bc_data        (bc_data),
    .bc_exp         (bc_exp),
    .bc_xexp        (bc_xexp),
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
  int     row_first_col [64];
  int     row_exponent [64];
  logic [119:0] row_word [64][17];
  logic [127:0] prior [N][256];
  logic [127:0] want_rows [N][256];
  logic [127:0] want_block [N][256];
  logic [127:0] s1_before [120];
  logic [127:0] s1_after [120];
  int     block_slot;

  task automatic load_vectors();
    int fd;
    int code;
    int value_a;
    int value_b;
    fd = $fopen({vector_dir, "/array_rows.hex"}, "r");
    code = $fscanf(fd, "%h", row_count);
    for (int row = 0; row < row_count; row++) begin
      code = $fscanf(fd, "%h %h", value_a, value_b);
      row_first_col[row] = value_a;
      row_exponent[row] = value_b;
      for (int w = 0; w < 17; w++) begin
        code = $fscanf(fd, "%h", row_word[row][w]);
      end
    end
    $fclose(fd);
    fd = $fopen({vector_dir, "/array_prior.hex"}, "r");
    for (int c = 0; c < N; c++) begin
      for (int w = 0; w < 256; w++) begin
        code = $fscanf(fd, "%h", prior[c][w]);
      end
    end
    $fclose(fd);
    fd = $fopen({vector_dir, "/array_after_rows.hex"}, "r");
    for (int c = 0; c < N; c++) begin
      for (int w = 0; w < 256; w++) begin
        code = $fscanf(fd, "%h", want_rows[c][w]);
      end
    end
    $fclose(fd);
    fd = $fopen({vector_dir, "/array_after_block.hex"}, "r");
    for (int c = 0; c < N; c++) begin
      for (int w = 0; w < 256; w++) begin
        code = $fscanf(fd, "%h", want_block[c][w]);
      end
    end
    $fclose(fd);
    fd = $fopen({vector_dir, "/array_block.hex"}, "r");
    code = $fscanf(fd, "%h", block_slot);
    for (int w = 0; w < 120; w++) begin
      code = $fscanf(fd, "%h %h", s1_before[w], s1_after[w]);
    end
    $fclose(fd);
  endtask

  task automatic compare_banks(input string what, input logic [127:0] want [N][256]);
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
          if (ext_rdata[128*c +: 128] !== want[c][w - 2]) begin
            misses++;
            if (misses < 6) begin
              $display("MISS %s: bank %0d word %0d got %032h want %032h", what, c, w - 2,
                       ext_rdata[128*c +: 128], want[c][w - 2]);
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

  // ROW SEQUENCE
  // Rows alternate between the slots; a slot is loaded only when its last row is done.
  logic [1:0] in_flight;
  int         started_first_slot;
  int         rows_done;

  int         cycle = 0;
  int         done_cycle [64];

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

  initial begin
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

    // Clear the banks.
    @(negedge clk);
    clr_start = 1'b1;
    @(negedge clk);
    clr_start = 1'b0;
    wait (&clr_done);

    // Load the starting factor through the bank ports (zero unless the case has a prior).
    for (int w = 0; w < 256; w++) begin
      @(negedge clk);
      ext_valid = '1;
      ext_we = 1'b1;
      for (int c = 0; c < N; c++) begin
        ext_addr[8*c +: 8] = 8'(w);
        ext_wdata[128*c +: 128] = prior[c][w];
      end
    end
    @(negedge clk);
    ext_valid = '0;
    ext_we = 1'b0;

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
    compare_banks("rows", want_rows);

    // Fold the IMU block.
    for (int w = 0; w < 120; w++) begin
      s1[126 + w] = s1_before[w];
    end
    @(negedge clk);
    blk_slot = 3'(block_slot);
    blk_start = 1'b1;
    @(negedge clk);
    blk_start = 1'b0;
    wait (blk_done);
    repeat (10) @(negedge clk);
    wait (&cell_idle);
    compare_banks("block", want_block);
    for (int w = 0; w < 120; w++) begin
      if (s1[126 + w] !== s1_after[w]) begin
        errors++;
        if (errors < 10) begin
          $display("MISS S1 word %0d got %032h want %032h", 126 + w, s1[126 + w], s1_after[w]);
        end
      end
    end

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
    $display("FAIL timeout, %0d rows done", rows_done);
    $fatal(1, "timeout");
  end

endmodule
