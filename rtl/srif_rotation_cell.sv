// Rotation cell: one factor bank with its Givens, Householder, move, clear, load and solve access.
module srif_rotation_cell #(
  parameter int NUM_CELLS = 4,
  parameter int CELL      = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cg_force,

  // BROADCAST
  input  logic         bc_valid,
  input  logic [2:0]   bc_op,
  input  logic         bc_slot,
  input  logic [6:0]   bc_pivot,
  input  logic [119:0] bc_data,
  input  logic [7:0]   bc_exp,
  input  logic [7:0]   bc_xexp,
  input  logic [4:0]   bc_xshift,
  input  logic [4:0]   bc_rshift,
  output logic         cell_full,

  // PIVOT PAIR
  output logic         pp_valid,
  output logic         pp_slot,
  output logic [6:0]   pp_pivot,
  output logic [23:0]  pp_diag,
  output logic [7:0]   pp_diag_exp,
  output logic [23:0]  pp_x,
  output logic [7:0]   pp_x_exp,

  // ROW LOADS
  input  logic         ld_valid,
  input  logic         ld_slot,
  input  logic         ld_first,
  input  logic [6:0]   ld_col0,
  input  logic [119:0] ld_data,
  input  logic [7:0]   ld_exp,

  // STATUS
  output logic [1:0]   cell_slot_busy,
  output logic [39:0]  cell_x_size,
  output logic [39:0]  cell_r_size,
  output logic         cell_idle,

  // CLEAR
  input  logic         clr_start,
  output logic         clr_done,

  // MOVE
  input  logic         mv_start,
  output logic         mv_done,
  output logic         mv_out_valid,
  output logic [6:0]   mv_out_col,
  output logic [127:0] mv_out_data,
  input  logic         mv_in_valid,
  input  logic [6:0]   mv_in_col,
  input  logic [127:0] mv_in_data,

  // BLOCK FOLD
  input  logic [2:0]   blk_slot,
  output logic         ms_valid,
  output logic [89:0]  ms_length,
  output logic         cell_stg_req,
  output logic         cell_stg_we,
  output logic [7:0]   cell_stg_addr,
  output logic [127:0] cell_stg_wdata,
  input  logic         cell_stg_gnt,
  input  logic         cell_stg_rvalid,
  input  logic [127:0] cell_stg_rdata,

  // SOLVE ACCESS
  input  logic         ext_valid,
  input  logic         ext_we,
  input  logic [7:0]   ext_addr,
  input  logic [127:0] ext_wdata,
  output logic [127:0] ext_rdata
);

  // CONSTANTS
  localparam int COLUMNS = 85;
  localparam int MCOUNT  = (COLUMNS - CELL + NUM_CELLS - 1) / NUM_CELLS;  // columns of this bank
  localparam int MCALIB  = (75 - CELL + NUM_CELLS - 1) / NUM_CELLS;       // index of the first calibration column
  localparam int NCALIB  = MCOUNT - MCALIB;
  localparam int MW      = 5;                                             // store index width, NUM_CELLS >= 3
  localparam int COEF_FRAC = 20;                                          // fraction bits of a coefficient
  // Both queues have three entries, which the index arithmetic below assumes.
  localparam int QUEUE_DEPTH = 3;                                         // packets
  localparam int DESC_DEPTH  = 3;                                         // words between read and write-back

  localparam logic [2:0] OP_ROTATE = 3'd0;
  localparam logic [2:0] OP_SKIP   = 3'd1;
  localparam logic [2:0] OP_START  = 3'd2;
  localparam logic [2:0] OP_VECTOR = 3'd3;
  localparam logic [2:0] OP_UPDATE = 3'd4;
  localparam logic [2:0] OP_DONE   = 3'd5;
  localparam logic [2:0] OP_MEASURE = 3'd6;

  // Householder vector as broadcast: c0, c_i, g0, u_i, g_shift, then padding. Packet 7
  // carries the shape field instead of entries.
  localparam int VEC_C0 = 0;
  localparam int VEC_C  = 1;
  localparam int VEC_G0 = 16;
  localparam int VEC_U  = 17;
  localparam int VEC_G_SHIFT = 32;
  localparam int VEC_LAST = 32;         // entries 33 and 34 are padding
  localparam int VEC_SHAPE = 7;         // vector packet of the shape field
  localparam int BLOCK_ROWS = 15;
  localparam int BLOCK_BASE = 126;      // S1 word of block column 0

  // TABLES
  // Tables have 128 rows, so a lookup by any 7-bit row is defined; rows past 84 are empty.
  localparam int TABLE_ROWS = 128;

  function automatic int bank_columns(input int row);
    int count;
    count = 0;
    for (int k = row; k < COLUMNS; k++) begin
      if (k % NUM_CELLS == CELL) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic logic [TABLE_ROWS*8-1:0] make_base();
    logic [TABLE_ROWS*8-1:0] table_bits;
    int words;
    words = 0;
    table_bits = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      table_bits[j*8 +: 8] = 8'(words);
      words = words + (bank_columns(j) + 4) / 5;
    end
    return table_bits;
  endfunction

  function automatic logic [TABLE_ROWS*MW-1:0] make_first();
    logic [TABLE_ROWS*MW-1:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      table_bits[j*MW +: MW] = MW'(MCOUNT - bank_columns(j));
    end
    return table_bits;
  endfunction

  function automatic logic [TABLE_ROWS*3-1:0] make_words();
    logic [TABLE_ROWS*3-1:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      table_bits[j*3 +: 3] = 3'((bank_columns(j) + 4) / 5);
    end
    return table_bits;
  endfunction

  // A move step covers the widest bank's row, so every cell runs the same schedule.
  function automatic logic [TABLE_ROWS*3-1:0] make_span();
    logic [TABLE_ROWS*3-1:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      table_bits[j*3 +: 3] = 3'(((COLUMNS - j + NUM_CELLS - 1) / NUM_CELLS + 4) / 5);
    end
    return table_bits;
  endfunction

  function automatic logic [TABLE_ROWS-1:0] make_hold();
    logic [TABLE_ROWS-1:0] table_bits;
    table_bits = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      table_bits[j] = (j % NUM_CELLS == CELL);
    end
    return table_bits;
  endfunction

  localparam logic [TABLE_ROWS*8-1:0]  BASE_TABLE  = make_base();
  localparam logic [TABLE_ROWS*MW-1:0] FIRST_TABLE = make_first();
  localparam logic [TABLE_ROWS*3-1:0]  WORDS_TABLE = make_words();
  localparam logic [TABLE_ROWS*3-1:0]  SPAN_TABLE  = make_span();
  localparam logic [TABLE_ROWS-1:0]    HOLD_TABLE  = make_hold();

  function automatic logic [7:0] base_of(input logic [6:0] row);
    return BASE_TABLE[row*8 +: 8];
  endfunction

  function automatic logic [MW-1:0] first_of(input logic [6:0] row);
    return FIRST_TABLE[row*MW +: MW];
  endfunction

  function automatic logic [2:0] words_of(input logic [6:0] row);
    return WORDS_TABLE[row*3 +: 3];
  endfunction

  function automatic logic [2:0] span_of(input logic [6:0] row);
    return SPAN_TABLE[row*3 +: 3];
  endfunction

  function automatic logic hold_of(input logic [6:0] row);
    return HOLD_TABLE[row];
  endfunction

  // Last lane of a word whose lane 0 is store index m.
  function automatic logic [2:0] last_lane_of(input logic [MW-1:0] m);
    logic [MW-1:0] remaining;
    remaining = MW'(MCOUNT - 1) - m;
    if (remaining > MW'(4)) begin
      return 3'd4;
    end
    return remaining[2:0];
  endfunction

  // Mantissa as an operand: the code -2^23 is taken as -(2^23 - 1).
  function automatic logic [23:0] read24(input logic [23:0] value);
    if (value == 24'h800000) begin
      return 24'h800001;
    end
    return value;
  endfunction

  function automatic logic [5:0] bit_length(input logic [62:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 63; b++) begin
      if (value[b]) begin
        length = 6'(b + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [23:0] lane_of(input logic [119:0] word, input logic [2:0] lane);
    case (lane)
      3'd0: return word[23:0];
      3'd1: return word[47:24];
      3'd2: return word[71:48];
      3'd3: return word[95:72];
      3'd4: return word[119:96];
      default: return '0;
    endcase
  endfunction

  // Entry index after the given one, in a queue of three.
  function automatic logic [1:0] next_entry(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // Entries from the read index to the given one, in a queue of three.
  function automatic logic [1:0] entry_distance(input logic [1:0] index, input logic [1:0] read);
    return (index >= read) ? index - read : index + 2'd3 - read;
  endfunction

  // PACKET QUEUE
  // Table lookups are done on entry, so the engines start a packet without a setup cycle.
  logic [2:0]    queue_op     [4];
  logic          queue_slot   [4];
  logic [6:0]    queue_pivot  [4];
  logic [119:0]  queue_data   [4];
  logic [7:0]    queue_exp    [4];
  logic [4:0]    queue_shift  [4];  // left shift of the row's x entries
  logic [4:0]    queue_rshift [4];  // left shift of the factor row's entries
  logic [7:0]    queue_base   [4];  // first word of the packet row
  logic [MW-1:0] queue_first  [4];  // store index of lane 0 of that row
  logic [2:0]    queue_words  [4];
  logic          queue_diag   [4];  // this bank holds the pivot column
  logic          queue_pair   [4];  // this cell sends the next pivot pair
  logic [QUEUE_DEPTH-1:0] queue_lanes_busy;  // words issued whose pairs have not all started

  logic [1:0]    queue_wr_ptr;
  logic [1:0]    queue_rd_ptr;
  logic [1:0]    queue_count;
  logic [1:0]    queue_count_next;
  logic          queue_push;
  logic          queue_pop;
  logic [1:0]    head;
  logic [QUEUE_DEPTH-1:0] queue_live;

  logic [6:0]    enq_next_pivot;
  logic          enq_pair;

  assign queue_push = bc_valid;
  assign head = queue_rd_ptr;
  assign enq_next_pivot = bc_pivot + 7'd1;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_live[i] = (entry_distance(2'(i), queue_rd_ptr) < queue_count);
    end
  end

  always_comb begin
    if (bc_op == OP_START) begin
      enq_pair = hold_of(bc_pivot);
    end else if (bc_op == OP_ROTATE || bc_op == OP_SKIP) begin
      enq_pair = hold_of(enq_next_pivot) && (bc_pivot <= 7'd82);
    end else begin
      enq_pair = 1'b0;
    end
  end

  // Each entry runs on its own gated clock, so an entry takes the broadcast without a hold path.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    logic          entry_clock;
    logic [2:0]    entry_op;
    logic          entry_slot;
    logic [6:0]    entry_pivot;
    logic [119:0]  entry_data;
    logic [7:0]    entry_exp;
    logic [4:0]    entry_shift;
    logic [4:0]    entry_rshift;
    logic [7:0]    entry_base;
    logic [MW-1:0] entry_first;
    logic [2:0]    entry_words;
    logic          entry_diag;
    logic          entry_pair;

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_wr_ptr == 2'(i)),
      .test_enable (cg_force),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_op    <= bc_op;
      entry_slot  <= bc_slot;
      entry_pivot <= bc_pivot;
      entry_data  <= bc_data;
      entry_exp   <= bc_exp;
      entry_shift <= bc_xshift;
      entry_rshift <= bc_rshift;
      entry_base  <= base_of(bc_pivot);
      entry_first <= first_of(bc_pivot);
      entry_words <= words_of(bc_pivot);
      entry_diag  <= hold_of(bc_pivot) && (bc_op == OP_ROTATE);
      entry_pair  <= enq_pair;
    end

    assign queue_op[i]    = entry_op;
    assign queue_slot[i]  = entry_slot;
    assign queue_pivot[i] = entry_pivot;
    assign queue_data[i]  = entry_data;
    assign queue_exp[i]   = entry_exp;
    assign queue_shift[i] = entry_shift;
    assign queue_rshift[i] = entry_rshift;
    assign queue_base[i]  = entry_base;
    assign queue_first[i] = entry_first;
    assign queue_words[i] = entry_words;
    assign queue_diag[i]  = entry_diag;
    assign queue_pair[i]  = entry_pair;
  end

  // Entry indices are two bits wide, so index 3 is given the fields of entry 2 and no read
  // of the queue is undefined.
  assign queue_op[3]    = queue_op[2];
  assign queue_slot[3]  = queue_slot[2];
  assign queue_pivot[3] = queue_pivot[2];
  assign queue_data[3]  = queue_data[2];
  assign queue_exp[3]   = queue_exp[2];
  assign queue_base[3]  = queue_base[2];
  assign queue_first[3] = queue_first[2];
  assign queue_words[3] = queue_words[2];
  assign queue_diag[3]  = queue_diag[2];
  assign queue_pair[3]  = queue_pair[2];

  // The boundary decides on cell_full a cycle ahead of its registered broadcast, so with
  // cell_full low the queue holds at most one packet and takes two more.
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
      queue_count  <= '0;
      cell_full    <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_wr_ptr <= next_entry(queue_wr_ptr);
      end
      if (queue_pop) begin
        queue_rd_ptr <= next_entry(queue_rd_ptr);
      end
      queue_count <= queue_count_next;
      cell_full   <= (queue_count_next >= 2'd2);
    end
  end

  // BANK PORT SIGNALS
  logic         normal_port;           // no clear, move or solve access owns the port
  logic         bank_ce;
  logic         bank_we;
  logic [7:0]   bank_addr;
  logic [127:0] bank_wdata;
  logic         row_write;        // a factor row word of a rotation or block fold update
  logic         row_write_slot;
  logic [127:0] bank_rdata;

  // MODES
  logic         clr_active;
  logic [7:0]   clr_addr;
  logic         mv_active;
  logic         mv_read;

  // WORD SEQUENCER STATE
  logic [1:0]    ws_index;
  logic [1:0]    ws_offset;            // packets from the queue head to the word sequencer
  logic          ws_valid;
  logic [2:0]    ws_word;
  logic          ws_advance;
  logic          ws_step_done;
  logic          ws_read_req;
  logic          ws_read_grant;
  logic [7:0]    ws_addr;
  logic [MW-1:0] ws_m;
  logic          ws_diag_word;
  logic [2:0]    ws_last_lane;
  logic          ws_last_word;
  logic          ws_diag_only;
  logic          ws_diag_only_fire;
  logic          ws_pair_fire;
  logic [1:0]    pair_index;           // queue entry of the next pivot pair
  logic [6:0]    pair_pivot;
  logic [7:0]    pair_addr;
  logic [MW-1:0] ws_pair_m;
  logic          ws_zero;
  logic          ws_zero_slot;
  logic [MW-1:0] ws_zero_m;

  // LANE SEQUENCER STATE
  logic [127:0]  rword;                // bank word register, also the solve read data
  logic          rword_valid;
  logic [1:0]    rword_pkt;
  logic          rword_slot;
  logic [MW-1:0] rword_m;
  logic [2:0]    rword_last_lane;
  logic          rword_last_word;
  logic          rword_pair_word;
  logic [2:0]    ls_lane;

  logic          read_word_pending;    // word read issued last cycle
  logic [1:0]    read_pkt;
  logic          read_slot;
  logic [MW-1:0] read_m;
  logic [2:0]    read_first_lane;
  logic [2:0]    read_last_lane;
  logic          read_last_word;
  logic          read_pair_word;
  logic          read_pair_pending;    // pivot pair read issued last cycle
  logic          read_move_pending;
  logic          read_ext_pending;

  logic          pair_active;
  logic [1:0]    pair_phase;
  logic          x_phase;              // phase 3, which reads x from the store again
  logic [1:0]    pair_pkt;
  logic          pair_last_of_packet;
  logic          ls_fire;
  logic          ls_consume;
  logic          ls_pair_lane;
  logic          ls_pair_waiting;      // a word with a pivot pair lane is read but not started
  logic [MW-1:0] ls_m;
  logic          x_hazard_ls;
  logic          x_hazard_ws;

  logic          prev_valid;
  logic          prev_slot;
  logic [MW-1:0] prev_m;
  logic [2:0]    prev_age;

  // PIVOT PAIR STATE
  logic          pp_x_ok;
  logic          pp_x_wait;
  logic          pp_d_ok;
  logic          pp_d_req;
  logic [1:0]    pp_d_delay;
  logic [7:0]    pp_d_addr;
  logic          pp_busy;
  logic          pp_read_grant;
  logic          pp_read_ready;

  // WRITE-BACK STATE
  logic [7:0]    desc_addr      [4];
  logic [7:0]    desc_exp       [4];
  logic          desc_diag_en   [4];
  logic [23:0]   desc_diag      [4];
  logic [2:0]    desc_last_lane [4];
  logic          desc_slot      [4];
  logic [1:0]    desc_wr_ptr;
  logic [1:0]    desc_rd_ptr;
  logic [1:0]    desc_count;
  logic          desc_full;
  logic          desc_push;
  logic          desc_pop;
  logic [DESC_DEPTH-1:0] desc_live;
  logic [1:0]    desc_head;

  logic [23:0]   out_word [5];
  logic          complete_pending;
  logic          complete_grant;

  // LOCAL STORE
  logic [MCOUNT*24-1:0] store_view [2];
  logic [7:0]    store_exp [2];
  logic [23:0]   store_read;
  logic          store_read_slot;
  logic [MW-1:0] store_read_m;

  // ARITHMETIC PIPELINE
  logic          result_x_valid;       // x part of a pair leaves the rounding stage
  logic          result_r_valid;       // R part of a pair leaves the rounding stage
  logic [23:0]   result;
  logic          tag_slot   [2];
  logic [MW-1:0] tag_m      [2];
  logic [2:0]    tag_lane   [2];
  logic          tag_last   [2];
  logic          tag_pair   [2];
  logic          tag_sel;
  logic [7:1]    stage_valid;
  logic [7:1]    stage_tag;

  // HOUSEHOLDER STATE
  localparam logic [3:0] HH_IDLE      = 4'd0;
  localparam logic [3:0] HH_ROW_READ  = 4'd1;
  localparam logic [3:0] HH_ROW_WAIT  = 4'd2;
  localparam logic [3:0] HH_LANE      = 4'd3;
  localparam logic [3:0] HH_DOT_READ  = 4'd4;
  localparam logic [3:0] HH_DOT_WAIT  = 4'd5;
  localparam logic [3:0] HH_DOT_ISSUE = 4'd6;
  localparam logic [3:0] HH_FINAL     = 4'd7;
  localparam logic [3:0] HH_UPD_READ  = 4'd8;
  localparam logic [3:0] HH_UPD_WAIT  = 4'd9;
  localparam logic [3:0] HH_UPD_ROWS  = 4'd10;
  localparam logic [3:0] HH_UPD_WRITE = 4'd11;
  localparam logic [3:0] HH_PAIR      = 4'd12;
  localparam logic [3:0] HH_ROW_WRITE = 4'd13;
  localparam logic [3:0] HH_FINISH    = 4'd14;

  localparam logic [1:0] MODE_ACC     = 2'd0;  // c_i a_i into the dot product
  localparam logic [1:0] MODE_FINAL_R = 2'd1;  // partial + c0 r
  localparam logic [1:0] MODE_FINAL_G = 2'd2;  // partial + g0 r, kept exact

  localparam int LAST_COLUMN = CELL + NUM_CELLS * (MCOUNT - 1);
  localparam int TERM_BIAS   = 28;             // product placement in the shifter, the largest h

  logic [3:0]    hh_state;
  logic [3:0]    hh_next;
  logic          hh_clear;             // the adder clears the dot product
  logic [6:0]    hh_row;
  logic [7:0]    hh_exp;
  logic [23:0]   hh_diag;
  logic          hh_measure;           // measuring pass: no bank or S1 writes
  logic          hh_take_measure;
  logic [7:0]    hh_addr;
  logic [2:0]    hh_words_left;
  logic [MW-1:0] hh_m;
  logic [2:0]    hh_lane;
  logic [2:0]    hh_last_lane;
  logic [6:0]    hh_column;
  logic          hh_in_block;
  logic          hh_work_lane;
  logic [6:0]    hh_block_first;
  logic [7:0]    hh_block_word;
  logic [7:0]    hh_stg_base;
  logic [6:0]    hh_next_pivot;
  logic          hh_pair_column;
  logic [1:0]    hh_part;
  logic [1:0]    hh_dot_first;
  logic [1:0]    hh_dot_last;
  logic [2:0]    hh_issue;
  logic [3:0]    hh_step;
  logic          hh_issue_valid;
  logic [1:0]    hh_issue_mode;
  logic [5:0]    hh_entry;             // store entry of the vector operand
  logic [23:0]   hh_issue_data;
  logic [2:0]    hh_pick_lane;
  logic [23:0]   hh_pick_value;
  logic [23:0]   hh_block_value;       // a_i after the exchange
  logic [23:0]   hh_r;
  logic [23:0]   hh_g;
  logic [4:0]    hh_h;
  logic          hh_g_ready;
  logic [5:0]    hh_g_shift;
  logic [4:0]    hh_u_shift [BLOCK_ROWS];
  logic [4:0]    hh_rshift;            // shift of the factor row onto its own grid
  logic          hh_swap;
  logic [3:0]    hh_swap_row;
  logic [1:0]    hh_swap_part;
  logic [2:0]    hh_swap_lane;
  logic [5:0]    hh_length [BLOCK_ROWS];
  logic [127:0]  hh_stg_word;
  logic          hh_vec_write;
  logic          hh_start;
  logic          hh_idle;
  logic signed [52:0] hh_partial;
  logic [4:1]    hh_stage_valid;
  logic [1:0]    hh_stage_mode  [1:4];

  // Row schedule of the update phase, one row every two steps
  logic          hh_term_load;         // shift of the next u_i G into the shift register
  logic          hh_term_step;         // u_i G through the shifter into the term register
  logic          hh_diff_step;         // w_i in the adder
  logic          hh_out_load;          // write shift of w_i into the shift register
  logic          hh_out_step;          // w_i measured or rounded for the write
  logic [3:0]    hh_term_row;
  logic [2:0]    hh_out_lane;
  logic [5:0]    hh_write_shift;       // 20 + delta_i of the row in the adder
  logic          hh_length_clock;
  logic          hh_length_enable;
  logic          hh_shape_clock;
  logic          hh_shape_load;
  logic [5:0]    hh_sign_length;       // bit length of w_i, or of G before rounding, less the sign
  logic [5:0]    hh_w_length;

  logic          hh_read_pending;
  logic          hh_mul_active;
  logic [23:0]   hh_operand_a;
  logic [23:0]   hh_operand_b;
  logic          hh_add_active;
  logic signed [64:0] hh_addend;
  logic signed [64:0] hh_product_term;
  logic signed [64:0] hh_round_half;
  logic [5:0]    hh_shift;
  logic          hh_bank_req;
  logic          hh_bank_we;
  logic [7:0]    hh_bank_addr;
  logic [127:0]  hh_bank_wdata;
  logic          hh_bank_grant;
  logic          hh_pair_fire;
  logic          hh_later;             // this bank holds a block column after p
  logic          hh_row_done;
  logic          hh_diag_word;         // the row word in hand holds the pivot column

  // HAZARDS
  // A bank read must not pass a write of the same word that is still being assembled.
  logic ws_write_pending;
  logic pp_write_pending;

  always_comb begin
    ws_write_pending = 1'b0;
    pp_write_pending = 1'b0;
    for (int i = 0; i < DESC_DEPTH; i++) begin
      if (desc_live[i] && (desc_addr[i] == ws_addr)) begin
        ws_write_pending = 1'b1;
      end
      if (desc_live[i] && (desc_addr[i] == pp_d_addr)) begin
        pp_write_pending = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DESC_DEPTH; i++) begin
      desc_live[i] = (entry_distance(2'(i), desc_rd_ptr) < desc_count);
    end
  end

  assign desc_full = (desc_count == 2'(DESC_DEPTH));
  assign desc_head = desc_rd_ptr;

  // An x entry is written five cycles after phase 0 of its pair.
  assign x_hazard_ls = prev_valid && (prev_slot == rword_slot) && (prev_m == ls_m) && (prev_age <= 3'd5);

  // The word sequencer runs ahead of the pairs, so a pivot pair read of x from the store
  // waits for every earlier pair on that entry: in flight, in the word register or on
  // its way from the bank.
  always_comb begin
    x_hazard_ws = 1'b0;
    for (int i = 1; i <= 5; i++) begin
      if (stage_valid[i] && tag_slot[stage_tag[i]] == queue_slot[ws_index] && tag_m[stage_tag[i]] == ws_pair_m) begin
        x_hazard_ws = 1'b1;
      end
    end
    if (rword_valid && rword_slot == queue_slot[ws_index]
        && ws_pair_m >= ls_m && ws_pair_m <= rword_m + MW'(rword_last_lane)) begin
      x_hazard_ws = 1'b1;
    end
    if (read_word_pending && read_slot == queue_slot[ws_index]
        && ws_pair_m >= read_m + MW'(read_first_lane) && ws_pair_m <= read_m + MW'(read_last_lane)) begin
      x_hazard_ws = 1'b1;
    end
  end

  // WORD SEQUENCER
  assign ws_valid     = (ws_offset < queue_count) && !clr_active && !mv_active;
  assign ws_addr      = queue_base[ws_index] + 8'(ws_word);
  assign ws_m         = queue_first[ws_index] + MW'(ws_word) * MW'(5);
  assign ws_diag_word = queue_diag[ws_index] && (ws_word == 3'd0);
  assign ws_last_lane = last_lane_of(ws_m);
  assign ws_last_word = (ws_word + 3'd1 == queue_words[ws_index]);
  assign ws_diag_only = ws_diag_word && (ws_last_lane == 3'd0);

  // Store index of the x of a skip or start pair.
  assign ws_pair_m = (queue_op[ws_index] == OP_START) ? queue_first[ws_index]
                                                      : queue_first[ws_index] + MW'(queue_diag[ws_index]);

  // Row and first word of a pivot pair: the lane sequencer's packet for the first lane of a
  // rotate packet, else the word sequencer's, which also holds the update packet of the
  // block fold. Row p + 1 starts where row p ends.
  assign pair_index = (ls_fire && ls_pair_lane) ? rword_pkt : ws_index;

  always_comb begin
    if (queue_op[pair_index] == OP_START) begin
      pair_pivot = queue_pivot[pair_index];
      pair_addr  = queue_base[pair_index];
    end else begin
      pair_pivot = queue_pivot[pair_index] + 7'd1;
      pair_addr  = queue_base[pair_index] + 8'(queue_words[pair_index]);
    end
  end

  always_comb begin
    ws_read_req       = 1'b0;
    ws_diag_only_fire = 1'b0;
    ws_pair_fire      = 1'b0;
    ws_step_done      = 1'b0;
    if (ws_valid) begin
      case (queue_op[ws_index])
        OP_ROTATE: begin
          if (queue_words[ws_index] == 3'd0) begin
            ws_step_done = 1'b1;
          end else if (ws_diag_only) begin
            ws_diag_only_fire = normal_port && !pp_read_ready && !complete_pending && !ws_write_pending;
            ws_step_done = ws_diag_only_fire;
          end else begin
            ws_read_req = !desc_full && !read_word_pending && (!rword_valid || ls_consume) && !ws_write_pending;
          end
        end
        OP_SKIP, OP_START: begin
          if (queue_pair[ws_index]) begin
            ws_pair_fire = !pp_busy && !ls_fire && !x_phase && !x_hazard_ws && !ls_pair_waiting && hh_idle;
            ws_step_done = ws_pair_fire;
          end else begin
            ws_step_done = 1'b1;
          end
        end
        OP_VECTOR, OP_DONE: begin
          ws_step_done = hh_idle;
        end
        // The measure and update packets stay in the queue for their whole pass, so
        // that the pass reads the pivot, the new exponent, diagonal and row shifts there.
        OP_MEASURE, OP_UPDATE: begin
          ws_step_done = (hh_state == HH_FINISH);
        end
        default: begin
          ws_step_done = 1'b1;
        end
      endcase
    end
  end

  assign ws_advance   = ws_step_done || (ws_read_grant && ws_last_word);
  assign ws_zero      = ws_diag_only_fire || (ws_read_grant && ws_diag_word);
  assign ws_zero_slot = queue_slot[ws_index];
  assign ws_zero_m    = queue_first[ws_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      ws_index <= '0;
      ws_word  <= '0;
    end else if (ws_advance) begin
      ws_index <= next_entry(ws_index);
      ws_word  <= '0;
    end else if (ws_read_grant) begin
      ws_word <= ws_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ws_offset <= '0;
    end else begin
      ws_offset <= ws_offset + 2'(ws_advance) - 2'(queue_pop);
    end
  end

  // A packet stays in the queue until the last pair of its last word has started.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_lanes_busy <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (ws_read_grant && ws_index == 2'(i)) begin
          queue_lanes_busy[i] <= 1'b1;
        end else if (pair_active && pair_phase == 2'd3 && pair_last_of_packet && pair_pkt == 2'(i)) begin
          queue_lanes_busy[i] <= 1'b0;
        end
      end
    end
  end

  logic [3:0] head_busy_slots;         // index 3 as for the queue fields

  assign head_busy_slots = {queue_lanes_busy[2], queue_lanes_busy};
  assign queue_pop = (queue_count != 2'd0) && (ws_offset != 2'd0) && !head_busy_slots[head];

  // READ TRACKING
  always_ff @(posedge clk) begin
    if (rst) begin
      read_word_pending <= 1'b0;
      read_pair_pending <= 1'b0;
      hh_read_pending   <= 1'b0;
      read_move_pending <= 1'b0;
      read_ext_pending  <= 1'b0;
    end else begin
      read_word_pending <= ws_read_grant;
      read_pair_pending <= pp_read_grant;
      read_move_pending <= mv_read;
      hh_read_pending   <= hh_bank_grant && !hh_bank_we;
      read_ext_pending  <= ext_valid && !ext_we && !clr_active && !mv_active;
    end
  end

  logic read_clock;

  srif_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ws_read_grant),
    .test_enable (cg_force),
    .clk_gated   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_pkt        <= ws_index;
    read_slot       <= queue_slot[ws_index];
    read_m          <= ws_m;
    read_first_lane <= ws_diag_word ? 3'd1 : 3'd0;
    read_last_lane  <= ws_last_lane;
    read_last_word  <= ws_last_word;
    read_pair_word  <= queue_pair[ws_index] && (ws_word == 3'd0);
  end

  // BANK WORD REGISTER
  // Five lane gates and one for the exponent. A lane takes the read data, or in the block
  // fold R'(p,k).
  logic rword_read;
  logic rword_result;

  assign rword_read   = read_word_pending || read_move_pending || read_ext_pending || hh_read_pending;
  assign rword_result = hh_stage_valid[4] && (hh_stage_mode[4] == MODE_FINAL_R);

  for (genvar l = 0; l < 5; l++) begin : gen_rword_lane
    logic        lane_clock;
    logic [23:0] lane_next;
    logic [23:0] lane_word;

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (rword_read || (rword_result && hh_lane == 3'(l))),
      .test_enable (cg_force),
      .clk_gated   (lane_clock)
    );

    assign lane_next = rword_read ? bank_rdata[l*24 +: 24] : result;

    always_ff @(posedge lane_clock) begin
      lane_word <= lane_next;
    end

    assign rword[l*24 +: 24] = lane_word;
  end

  logic       rword_exp_clock;
  logic [7:0] rword_exp;

  srif_clock_gate u_rword_exp_gate (
    .clk         (clk),
    .enable      (rword_read),
    .test_enable (cg_force),
    .clk_gated   (rword_exp_clock)
  );

  always_ff @(posedge rword_exp_clock) begin
    rword_exp <= bank_rdata[127:120];
  end

  assign rword[127:120] = rword_exp;

  assign ext_rdata = rword;

  always_ff @(posedge clk) begin
    if (rst) begin
      rword_valid <= 1'b0;
    end else if (read_word_pending) begin
      rword_valid <= 1'b1;
    end else if (ls_consume) begin
      rword_valid <= 1'b0;
    end
  end

  logic rword_info_clock;

  srif_clock_gate u_rword_info_gate (
    .clk         (clk),
    .enable      (read_word_pending),
    .test_enable (cg_force),
    .clk_gated   (rword_info_clock)
  );

  always_ff @(posedge rword_info_clock) begin
    rword_pkt       <= read_pkt;
    rword_slot      <= read_slot;
    rword_m         <= read_m;
    rword_last_lane <= read_last_lane;
    rword_last_word <= read_last_word;
    rword_pair_word <= read_pair_word;
  end

  always_ff @(posedge clk) begin
    if (read_word_pending) begin
      ls_lane <= read_first_lane;
    end else if (ls_fire) begin
      ls_lane <= ls_lane + 3'd1;
    end
  end

  // LANE SEQUENCER
  assign ls_m            = rword_m + MW'(ls_lane);
  assign ls_pair_lane    = rword_pair_word && (ls_lane == 3'd0);
  assign ls_fire         = rword_valid && !pair_active && !x_hazard_ls && !(ls_pair_lane && pp_busy);
  assign ls_consume      = ls_fire && (ls_lane == rword_last_lane);
  assign ls_pair_waiting = (rword_valid && ls_pair_lane) || (read_word_pending && read_pair_word);
  assign x_phase         = pair_active && (pair_phase == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_active <= 1'b0;
      pair_phase  <= '0;
    end else if (ls_fire) begin
      pair_active <= 1'b1;
      pair_phase  <= 2'd1;
    end else if (pair_active) begin
      pair_active <= (pair_phase != 2'd3);
      pair_phase  <= pair_phase + 2'd1;
    end
  end

  // Operands and tags of the pair being started, on the clock of ls_fire.
  logic pair_clock;

  srif_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (ls_fire),
    .test_enable (cg_force),
    .clk_gated   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_pkt            <= rword_pkt;
    pair_last_of_packet <= rword_last_word && (ls_lane == rword_last_lane);
    prev_slot           <= rword_slot;
    prev_m              <= ls_m;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
      prev_age   <= '0;
    end else if (ls_fire) begin
      prev_valid <= 1'b1;
      prev_age   <= 3'd1;
    end else if (prev_age != 3'd7) begin
      prev_age <= prev_age + 3'd1;
    end
  end

  // OPERAND SELECT
  // Phase 0 multiplies cX by x from the store, phase 1 sX by -R, phase 2 cR by R and
  // phase 3 sR by x, so the x result comes first and the pivot pair leaves early. R is
  // held once and negated in phase 1. Phase 3 reads x from the store again, which is safe
  // because x'(k) is written only at phase 0 + 5 and the pair before on the same entry
  // has written its own by phase 0. A skip or start pair read waits for phase 3 to pass.
  logic [23:0] r_hold;
  logic [23:0] x_operand;
  logic [23:0] x_shifted;
  logic [23:0] r_operand;
  logic [23:0] operand_coef;
  logic [23:0] operand_data;
  logic [1:0]  coef_pkt;
  logic [1:0]  coef_lane;
  logic [23:0] operand_a;
  logic [23:0] operand_b;

  always_comb begin
    if (hh_mul_active) begin
      store_read_slot = (hh_entry >= 6'(MCOUNT));
      store_read_m    = store_read_slot ? MW'(hh_entry - 6'(MCOUNT)) : MW'(hh_entry);
    end else if (ls_fire) begin
      store_read_slot = rword_slot;
      store_read_m    = ls_m;
    end else if (x_phase) begin
      store_read_slot = prev_slot;
      store_read_m    = prev_m;
    end else begin
      store_read_slot = queue_slot[ws_index];
      store_read_m    = ws_pair_m;
    end
  end

  always_comb begin
    store_read = '0;
    for (int m = 0; m < MCOUNT; m++) begin
      if (store_read_m == MW'(m)) begin
        store_read = store_view[store_read_slot][m*24 +: 24];
      end
    end
  end

  assign x_operand = read24(store_read);
  // The block fold works on the bank word register only while no row word is in it, so
  // its r and the pair's R share one lane select and one shift onto the row's own grid.
  assign r_operand = read24(lane_of(rword[119:0], (hh_state == HH_LANE) ? hh_lane : ls_lane))
                     << ((hh_state == HH_LANE) ? hh_rshift : queue_rshift[rword_pkt]);

  always_ff @(posedge pair_clock) begin
    r_hold <= r_operand;
  end

  always_comb begin
    coef_pkt = ls_fire ? rword_pkt : pair_pkt;
    case (ls_fire ? 2'd0 : pair_phase)
      2'd0: coef_lane = 2'd2;
      2'd1: coef_lane = 2'd3;
      2'd2: coef_lane = 2'd0;
      default: coef_lane = 2'd1;
    endcase
    operand_coef = queue_data[coef_pkt][coef_lane*24 +: 24];
    x_shifted = x_operand << queue_shift[coef_pkt];
    if (ls_fire) begin
      operand_data = x_shifted;
    end else if (pair_phase == 2'd1) begin
      operand_data = -r_hold;
    end else if (pair_phase == 2'd2) begin
      operand_data = r_hold;
    end else begin
      operand_data = x_shifted;
    end
  end

  always_ff @(posedge clk) begin
    if (hh_mul_active) begin
      operand_a <= hh_operand_a;
      operand_b <= hh_operand_b;
    end else begin
      operand_a <= operand_coef;
      operand_b <= operand_data;
    end
  end

  // MULTIPLIER
  // The product is split at bit 12 of b, so each stage holds one 24x12 multiply or one add.
  logic signed [36:0] product_low;
  logic signed [35:0] product_high;
  logic signed [47:0] product;
  logic signed [63:0] product_prev;    // also the update term 2 T_i of the block fold
  logic signed [63:0] term_limited;

  always_ff @(posedge clk) begin
    product_low  <= $signed(operand_a) * $signed({1'b0, operand_b[11:0]});
    product_high <= $signed(operand_a) * $signed(operand_b[23:12]);
  end

  always_ff @(posedge clk) begin
    product      <= (48'(product_high) <<< 12) + 48'(product_low);
    product_prev <= hh_term_step ? term_limited : 64'(product);
  end

  // ADDER AND ROUNDING
  // The sum is 65 bits wide for the block fold, which forms 2 w_i in it. The shifter also
  // takes the product, placed TERM_BIAS + 1 bits up, so that a right shift by
  // TERM_BIAS + u_shift_i - h gives the update term at twice its weight.
  logic signed [64:0] addend;
  logic signed [64:0] round_half;
  logic signed [64:0] product_term;
  logic signed [64:0] sum;
  logic [5:0]         shift;
  logic [5:0]         sum_shift;
  logic signed [75:0] shift_in;
  logic signed [75:0] sum_shifted;
  logic [23:0]        sum_saturated;

  always_comb begin
    addend       = 65'(product_prev);
    round_half   = 65'sd1 <<< (COEF_FRAC - 1);
    shift        = 6'(COEF_FRAC);
    product_term = 65'(product);
    if (hh_add_active) begin
      addend       = hh_addend;
      round_half   = hh_round_half;
      product_term = hh_product_term;
      shift        = hh_shift;
    end
  end

  always_ff @(posedge clk) begin
    sum       <= addend + product_term + round_half;
    sum_shift <= shift;
  end

  assign shift_in    = hh_term_step ? {product[46:0], 29'd0} : 76'(sum);
  assign sum_shifted = shift_in >>> sum_shift;

  always_comb begin
    if (sum_shifted > 76'sd8388607) begin
      sum_saturated = 24'h7fffff;
    end else if (sum_shifted < -76'sd8388607) begin
      sum_saturated = 24'h800001;
    end else begin
      sum_saturated = sum_shifted[23:0];
    end
  end

  assign result = sum_saturated;

  // Update term limit: T_i beyond +-(2^62 - 1) is cut, here at twice its weight.
  logic term_over;
  logic term_under;

  assign term_over  = !sum_shifted[75] && (sum_shifted[74:63] != '0);
  assign term_under = sum_shifted[75] && !((&sum_shifted[74:63]) && (sum_shifted[62:0] != '0));

  always_comb begin
    if (term_over) begin
      term_limited = 64'sh7fff_ffff_ffff_fffe;
    end else if (term_under) begin
      term_limited = -64'sh7fff_ffff_ffff_fffe;
    end else begin
      term_limited = sum_shifted[63:0];
    end
  end

  // PAIR TAGS
  // At most two pairs are between phase 0 and write-back, so two tag registers alternate.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      tag_sel     <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:1], ls_fire};
      if (ls_fire) begin
        tag_sel <= !tag_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[6:1], tag_sel};
  end

  for (genvar i = 0; i < 2; i++) begin : gen_tag
    logic          tag_clock;
    logic          entry_slot;
    logic [MW-1:0] entry_m;
    logic [2:0]    entry_lane;
    logic          entry_last;
    logic          entry_pair;

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (ls_fire && tag_sel == 1'(i)),
      .test_enable (cg_force),
      .clk_gated   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      entry_slot <= rword_slot;
      entry_m    <= ls_m;
      entry_lane <= ls_lane;
      entry_last <= (ls_lane == rword_last_lane);
      entry_pair <= ls_pair_lane;
    end

    assign tag_slot[i] = entry_slot;
    assign tag_m[i]    = entry_m;
    assign tag_lane[i] = entry_lane;
    assign tag_last[i] = entry_last;
    assign tag_pair[i] = entry_pair;
  end

  assign result_x_valid = stage_valid[5];
  assign result_r_valid = stage_valid[7];

  // Size bits of a value: bit i is set for a magnitude of 2^i or more, with a negative
  // value taken as its complement, so the OR over a row gives its bit length up to 20.
  function automatic logic [19:0] size_bits(input logic [23:0] value);
    logic [22:0] magnitude;
    logic [19:0] bits;
    magnitude = value[22:0] ^ {23{value[23]}};
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      bits[bit_index] = |(magnitude >> bit_index);
    end
    return bits;
  endfunction

  logic [19:0] load_size;
  logic [19:0] result_size;

  always_comb begin
    load_size = 20'd0;
    for (int lane = 0; lane < 5; lane++) begin
      load_size = load_size | size_bits(ld_data[lane*24 +: 24]);
    end
  end

  assign result_size = size_bits(result[23:0]);

  // STORE
  // Every entry runs on its own gated clock, so its data input only chooses among the
  // writers, in their order of priority, and needs no hold path.
  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic [7:0]  slot_exp;
    logic        slot_load;
    logic        slot_result;
    logic        slot_zero;

    assign slot_load   = ld_valid && ld_slot == 1'(s);
    assign slot_result = result_x_valid && tag_slot[stage_tag[5]] == 1'(s);
    assign slot_zero   = ws_zero && ws_zero_slot == 1'(s);

    // The x exponent runs on the free clock, so the broadcast stays off the store's gate
    // enables. A rotate packet sets it on entry, which is before the pair that reports it.
    always_ff @(posedge clk) begin
      if (slot_load) begin
        slot_exp <= ld_exp;
      end else if (bc_valid && bc_op == OP_ROTATE && bc_slot == 1'(s)) begin
        slot_exp <= bc_xexp;
      end
    end

    assign store_exp[s] = slot_exp;

    // ROW SIZE
    // The bit length of the row's largest entry, over the load words since the first and
    // the x results since the slot's last rotate packet. That packet only comes once no
    // cell has work of the slot left, so these cover every entry of the row.
    logic [19:0] slot_size;
    logic        slot_clear;
    logic [19:0] slot_next;

    assign slot_clear = (slot_load && ld_first) || (bc_valid && bc_op == OP_ROTATE && bc_slot == 1'(s));
    assign slot_next  = (slot_clear ? 20'd0 : slot_size) | (slot_load ? load_size : 20'd0)
                      | (slot_result ? result_size : 20'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_size <= 20'd0;
      end else if (slot_load || slot_result || slot_clear) begin
        slot_size <= slot_next;
      end
    end

    assign cell_x_size[20*s +: 20] = slot_size;

    for (genvar m = 0; m < MCOUNT; m++) begin : gen_entry
      localparam int COLUMN = CELL + NUM_CELLS * m;
      localparam int LANE   = COLUMN % 5;
      localparam int VECTOR = MCOUNT * s + m;  // vector entry kept here in a block fold

      logic        take_load;
      logic        take_clear;
      logic        take_result;
      logic        take_zero;
      logic        take_vector;
      logic        entry_clock;
      logic [23:0] entry_next;
      logic [23:0] entry_x;

      assign take_load   = slot_load && ld_col0 == 7'(COLUMN - LANE);
      assign take_clear  = slot_load && ld_first;
      assign take_result = slot_result && tag_m[stage_tag[5]] == MW'(m);
      assign take_zero   = slot_zero && ws_zero_m == MW'(m);
      assign take_vector = hh_vec_write && VECTOR <= VEC_LAST && queue_pivot[ws_index][2:0] == 3'(VECTOR / 5);

      srif_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_load || take_clear || take_result || take_zero || take_vector),
        .test_enable (cg_force),
        .clk_gated   (entry_clock)
      );

      // One-hot selects in the writers' order of priority, so that each bit is a single
      // and-or. A clear selects nothing and writes zero.
      logic pick_load;
      logic pick_result;
      logic pick_vector;

      assign pick_load   = take_load;
      assign pick_result = !take_load && !take_clear && take_result;
      assign pick_vector = !take_load && !take_clear && !take_result && !take_zero && VECTOR <= VEC_LAST;

      assign entry_next = ({24{pick_load}} & ld_data[LANE*24 +: 24])
                        | ({24{pick_result}} & result)
                        | ({24{pick_vector}} & queue_data[ws_index][(VECTOR % 5)*24 +: 24]);

      always_ff @(posedge entry_clock) begin
        entry_x <= entry_next;
      end

      assign store_view[s][m*24 +: 24] = entry_x;
    end
  end

  // PIVOT PAIR
  assign pp_busy = pp_x_ok || pp_x_wait || pp_d_ok || pp_d_req || read_pair_pending;
  assign pp_read_ready = pp_d_req && (pp_d_delay == 2'd0) && !pp_write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_x_ok    <= 1'b0;
      pp_x_wait  <= 1'b0;
      pp_d_ok    <= 1'b0;
      pp_d_req   <= 1'b0;
      pp_d_delay <= '0;
    end else if (ls_fire && ls_pair_lane) begin
      pp_x_wait  <= 1'b1;
      pp_d_req   <= 1'b1;
      pp_d_delay <= 2'd3;
    end else if (ws_pair_fire || hh_pair_fire) begin
      pp_x_ok    <= 1'b1;
      pp_d_req   <= 1'b1;
      pp_d_delay <= 2'd0;
    end else begin
      if (pp_d_delay != 2'd0) begin
        pp_d_delay <= pp_d_delay - 2'd1;
      end
      if (pp_read_grant) begin
        pp_d_req <= 1'b0;
      end
      if (result_x_valid && tag_pair[stage_tag[5]]) begin
        pp_x_wait <= 1'b0;
        pp_x_ok   <= 1'b1;
      end else if (pp_valid) begin
        pp_x_ok <= 1'b0;
      end
      if (read_pair_pending) begin
        pp_d_ok <= 1'b1;
      end else if (pp_valid) begin
        pp_d_ok <= 1'b0;
      end
    end
  end

  // The pair's row and read address, and its x, each on a gated clock. A rotate packet's
  // pair takes its x from the rounding stage later.
  logic pp_row_clock;
  logic pp_x_clock;
  logic pp_x_write;

  assign pp_x_write = !(ls_fire && ls_pair_lane)
                   && (ws_pair_fire || hh_pair_fire || (result_x_valid && tag_pair[stage_tag[5]]));

  srif_clock_gate u_pp_row_gate (
    .clk         (clk),
    .enable      ((ls_fire && ls_pair_lane) || ws_pair_fire || hh_pair_fire),
    .test_enable (cg_force),
    .clk_gated   (pp_row_clock)
  );

  srif_clock_gate u_pp_x_gate (
    .clk         (clk),
    .enable      (pp_x_write),
    .test_enable (cg_force),
    .clk_gated   (pp_x_clock)
  );

  always_ff @(posedge pp_row_clock) begin
    if (ls_fire && ls_pair_lane) begin
      pp_slot   <= rword_slot;
      pp_pivot  <= pair_pivot;
      pp_d_addr <= pair_addr;
    end else if (ws_pair_fire) begin
      pp_slot   <= queue_slot[ws_index];
      pp_pivot  <= pair_pivot;
      pp_d_addr <= pair_addr;
    end else begin
      pp_slot   <= 1'b0;
      pp_pivot  <= hh_column;
      pp_d_addr <= (hh_next_pivot == hh_row + 7'd1) ? pair_addr : base_of(7'd75);
    end
  end

  always_ff @(posedge pp_x_clock) begin
    if (ws_pair_fire) begin
      pp_x <= store_read;
    end else if (hh_pair_fire) begin
      pp_x <= '0;
    end else begin
      pp_x <= result;
    end
  end

  logic pp_diag_clock;

  srif_clock_gate u_pp_diag_gate (
    .clk         (clk),
    .enable      (read_pair_pending),
    .test_enable (cg_force),
    .clk_gated   (pp_diag_clock)
  );

  always_ff @(posedge pp_diag_clock) begin
    pp_diag     <= bank_rdata[23:0];
    pp_diag_exp <= bank_rdata[127:120];
  end

  assign pp_valid = pp_x_ok && pp_d_ok;
  assign pp_x_exp = store_exp[pp_slot];

  // WORD DESCRIPTORS
  assign desc_push = ws_read_grant;
  assign desc_pop  = complete_grant;

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : gen_desc
    logic        entry_clock;
    logic [7:0]  entry_addr;
    logic [7:0]  entry_exp;
    logic        entry_diag_en;
    logic [23:0] entry_diag;
    logic [2:0]  entry_last_lane;
    logic        entry_slot;

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_push && desc_wr_ptr == 2'(i)),
      .test_enable (cg_force),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_addr      <= ws_addr;
      entry_exp       <= queue_exp[ws_index];
      entry_diag_en   <= ws_diag_word;
      entry_diag      <= queue_data[ws_index][119:96];
      entry_last_lane <= ws_last_lane;
      entry_slot      <= queue_slot[ws_index];
    end

    assign desc_addr[i]      = entry_addr;
    assign desc_exp[i]       = entry_exp;
    assign desc_diag_en[i]   = entry_diag_en;
    assign desc_diag[i]      = entry_diag;
    assign desc_last_lane[i] = entry_last_lane;
    assign desc_slot[i]      = entry_slot;
  end

  // Index 3 as for the packet queue
  assign desc_addr[3]      = desc_addr[2];
  assign desc_exp[3]       = desc_exp[2];
  assign desc_diag_en[3]   = desc_diag_en[2];
  assign desc_diag[3]      = desc_diag[2];
  assign desc_last_lane[3] = desc_last_lane[2];
  assign desc_slot[3]      = desc_slot[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_wr_ptr <= '0;
      desc_rd_ptr <= '0;
      desc_count  <= '0;
    end else begin
      if (desc_push) begin
        desc_wr_ptr <= next_entry(desc_wr_ptr);
      end
      if (desc_pop) begin
        desc_rd_ptr <= next_entry(desc_rd_ptr);
      end
      desc_count <= desc_count + 2'(desc_push) - 2'(desc_pop);
    end
  end

  // RESULT ASSEMBLY
  logic [127:0] complete_word;

  // Both writers of a lane take the rounding stage, so a lane needs only its gate.
  for (genvar l = 0; l < 5; l++) begin : gen_out_lane
    logic        lane_clock;
    logic        lane_write;
    logic [23:0] lane_word;

    assign lane_write = result_r_valid ? (tag_lane[stage_tag[7]] == 3'(l))
                                       : (hh_out_step && !hh_measure && hh_out_lane == 3'(l));

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_write),
      .test_enable (cg_force),
      .clk_gated   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_word <= result;
    end

    assign out_word[l] = lane_word;
  end

  // A finished word is written straight from the output word. The next word's first
  // result comes at least four cycles after the last one, and only a one-cycle pair read
  // can hold the write back, so the lanes are still in place when it is granted.
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_pending <= 1'b0;
    end else if (result_r_valid && tag_last[stage_tag[7]]) begin
      complete_pending <= 1'b1;
    end else if (complete_grant) begin
      complete_pending <= 1'b0;
    end
  end

  always_comb begin
    complete_word = '0;
    complete_word[127:120] = desc_exp[desc_head];
    for (int l = 0; l < 5; l++) begin
      if (l == 0 && desc_diag_en[desc_head]) begin
        complete_word[23:0] = desc_diag[desc_head];
      end else if (3'(l) <= desc_last_lane[desc_head]) begin
        complete_word[l*24 +: 24] = out_word[l];
      end
    end
  end

  // CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clr_active <= 1'b0;
      clr_done   <= 1'b0;
      clr_addr   <= '0;
    end else if (clr_start) begin
      clr_active <= 1'b1;
      clr_done   <= 1'b0;
      clr_addr   <= '0;
    end else if (clr_active) begin
      clr_addr <= clr_addr + 8'd1;
      if (clr_addr == 8'd255) begin
        clr_active <= 1'b0;
        clr_done   <= 1'b1;
      end
    end
  end

  // MOVE
  // Destination row r takes source row r + 15. The keyframe lanes of a destination word
  // come from the same word index of the neighbour's source row, so every cell steps
  // through the same schedule, a read and a write per step, and the ring needs no handshake.
  logic [5:0]    mv_row;
  logic [2:0]    mv_word;
  logic          mv_phase;             // 0 read slot, 1 write slot
  logic          mv_steps;             // stepping through rows 0 to 59
  logic          mv_zeroing;           // clearing rows 60 to 74
  logic [7:0]    mv_read_addr;
  logic [7:0]    mv_write_addr;
  logic [1:0]    mv_drain;
  logic [127:0]  mv_wdata;
  logic [6:0]    mv_src_row;
  logic          mv_step_last;

  // Step information, delayed to the cycles of read data, ring and write.
  logic          mv_now_read;
  logic          mv_now_write;
  logic [MW-1:0] mv_now_src_m;
  logic [MW-1:0] mv_now_dst_m;
  logic          mv_now_first;
  logic          mv_info_read   [1:3];
  logic          mv_info_write  [1:3];
  logic [MW-1:0] mv_info_src_m  [1:3];
  logic [MW-1:0] mv_info_dst_m  [1:3];
  logic          mv_info_first  [1:3];

  logic [23:0]   mv_calib [NCALIB];
  logic [7:0]    mv_exp;

  assign mv_src_row   = 7'(mv_row) + 7'd15;
  assign mv_step_last = (mv_word + 3'd1 == span_of(7'(mv_row)));

  assign mv_now_read  = mv_steps && !mv_phase && (mv_word < words_of(mv_src_row));
  assign mv_now_write = mv_steps && !mv_phase && (mv_word < words_of(7'(mv_row)));
  assign mv_now_src_m = first_of(mv_src_row) + MW'(mv_word) * MW'(5);
  assign mv_now_dst_m = first_of(7'(mv_row)) + MW'(mv_word) * MW'(5);
  assign mv_now_first = (mv_word == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= 3; i++) begin
        mv_info_read[i]  <= 1'b0;
        mv_info_write[i] <= 1'b0;
      end
    end else begin
      mv_info_read[1]  <= mv_now_read;
      mv_info_write[1] <= mv_now_write;
      for (int i = 2; i <= 3; i++) begin
        mv_info_read[i]  <= mv_info_read[i-1];
        mv_info_write[i] <= mv_info_write[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    mv_info_src_m[1] <= mv_now_src_m;
    mv_info_dst_m[1] <= mv_now_dst_m;
    mv_info_first[1] <= mv_now_first;
    for (int i = 2; i <= 3; i++) begin
      mv_info_src_m[i] <= mv_info_src_m[i-1];
      mv_info_dst_m[i] <= mv_info_dst_m[i-1];
      mv_info_first[i] <= mv_info_first[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mv_active  <= 1'b0;
      mv_done    <= 1'b0;
      mv_steps   <= 1'b0;
      mv_zeroing <= 1'b0;
      mv_drain   <= '0;
      mv_phase   <= 1'b0;
      mv_row     <= '0;
      mv_word    <= '0;
    end else if (mv_start) begin
      mv_active  <= 1'b1;
      mv_done    <= 1'b0;
      mv_steps   <= 1'b1;
      mv_zeroing <= 1'b0;
      mv_drain   <= '0;
      mv_phase   <= 1'b0;
      mv_row     <= '0;
      mv_word    <= '0;
    end else if (mv_steps) begin
      mv_phase <= !mv_phase;
      if (mv_phase) begin
        if (mv_step_last) begin
          mv_word <= '0;
          if (mv_row == 6'd59) begin
            mv_steps <= 1'b0;
            mv_drain <= 2'd3;
          end else begin
            mv_row <= mv_row + 6'd1;
          end
        end else begin
          mv_word <= mv_word + 3'd1;
        end
      end
    end else if (mv_drain != 2'd0) begin
      mv_drain <= mv_drain - 2'd1;
      if (mv_drain == 2'd1) begin
        mv_zeroing <= 1'b1;
      end
    end else if (mv_zeroing) begin
      if (mv_write_addr + 8'd1 >= base_of(7'd75)) begin
        mv_zeroing <= 1'b0;
        mv_active  <= 1'b0;
        mv_done    <= 1'b1;
      end
    end
  end

  assign mv_read = mv_now_read;

  // Rows follow each other in the bank, so the source words of rows 15 to 74 are read and
  // the words of rows 0 to 74 written at consecutive addresses, from base(15) and from 0.
  always_ff @(posedge clk) begin
    if (mv_start) begin
      mv_read_addr  <= base_of(7'd15);
      mv_write_addr <= '0;
    end else begin
      if (mv_read) begin
        mv_read_addr <= mv_read_addr + 8'd1;
      end
      if (mv_zeroing || mv_info_write[3]) begin
        mv_write_addr <= mv_write_addr + 8'd1;
      end
    end
  end

  // Ring word: the source word is sent the cycle after its read data is registered and
  // stays on the ring for two cycles, the second being the neighbour's write slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      mv_out_valid <= 1'b0;
    end else if (mv_steps && mv_phase) begin
      mv_out_valid <= mv_info_read[1] && (mv_info_src_m[1] < MW'(MCALIB));
    end else if (!mv_steps && mv_drain == 2'd0) begin
      mv_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mv_info_read[1]) begin
      mv_out_col <= 7'(CELL) + 7'(NUM_CELLS) * 7'(mv_info_src_m[1]) - 7'd15;
    end
  end

  assign mv_out_data = rword;

  // Calibration entries and the row exponent are kept from the own source row.
  always_ff @(posedge clk) begin
    if (mv_info_read[2] && mv_info_first[2]) begin
      mv_exp <= rword[127:120];
    end
  end

  for (genvar c = 0; c < NCALIB; c++) begin : gen_calib
    logic        entry_clock;
    logic        entry_take;
    logic [23:0] entry_next;
    logic [23:0] entry_value;

    always_comb begin
      entry_take = 1'b0;
      entry_next = rword[23:0];
      for (int l = 0; l < 5; l++) begin
        if (mv_info_src_m[2] + MW'(l) == MW'(MCALIB + c)) begin
          entry_take = mv_info_read[2];
          entry_next = rword[l*24 +: 24];
        end
      end
    end

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_take),
      .test_enable (cg_force),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= entry_next;
    end

    assign mv_calib[c] = entry_value;
  end

  always_comb begin
    mv_wdata = '0;
    mv_wdata[127:120] = mv_exp;
    for (int l = 0; l < 5; l++) begin
      if (mv_in_valid && (mv_in_col + 7'(NUM_CELLS * l) <= 7'd59)) begin
        mv_wdata[l*24 +: 24] = mv_in_data[l*24 +: 24];
      end
      for (int c = 0; c < NCALIB; c++) begin
        if (mv_info_dst_m[3] + MW'(l) == MW'(MCALIB + c)) begin
          mv_wdata[l*24 +: 24] = mv_calib[c];
        end
      end
    end
  end

  // HOUSEHOLDER
  // Pivot p of the block fold runs over every word of row p in this bank twice, once for
  // hh_measure and once for hh_update. For each block column k > p in a word, the three S1
  // words are read for the dot product, R'(p,k) and G follow, and the S1 words are read
  // again for the 15 wide values w_i. The measuring pass keeps the bit length of each row
  // and writes nothing. The update pass writes B'(i,k) to S1 and the row words at the new
  // exponent. In the update pass the holder of the next pivot column updates that column
  // first and then sends its pivot pair, so the boundary can read it from S1.
  assign hh_row          = queue_pivot[ws_index];
  assign hh_exp          = queue_exp[ws_index];
  assign hh_diag         = queue_data[ws_index][119:96];
  assign hh_take_measure = (queue_op[ws_index] == OP_MEASURE);
  assign hh_later        = (7'(LAST_COLUMN) > hh_row);
  assign hh_block_first = 7'(blk_slot) * 7'd15;
  assign hh_column      = 7'(CELL) + 7'(NUM_CELLS) * 7'(hh_m + MW'(hh_lane));
  assign hh_in_block    = ((hh_column >= hh_block_first) && (hh_column < hh_block_first + 7'd30))
                       || (hh_column >= 7'd75);
  assign hh_work_lane   = hh_in_block && (hh_column != hh_row);
  assign hh_block_word  = (hh_column >= 7'd75) ? 8'(hh_column) - 8'd45 : 8'(hh_column - hh_block_first);
  assign hh_stg_base    = 8'(BLOCK_BASE) + hh_block_word * 8'd3;
  assign hh_next_pivot  = (hh_row + 7'd1 == hh_block_first + 7'd30) ? 7'd75 : hh_row + 7'd1;
  assign hh_pair_column = (hh_column == hh_next_pivot) && (hh_next_pivot <= 7'd83) && !hh_measure;
  assign hh_last_lane   = last_lane_of(hh_m);
  assign hh_idle        = (hh_state == HH_IDLE);

  // Packets of the block fold wait in order until the pivot before them is finished.
  assign hh_vec_write = ws_valid && (queue_op[ws_index] == OP_VECTOR) && hh_idle;
  assign hh_start     = ws_valid && (queue_op[ws_index] == OP_MEASURE || queue_op[ws_index] == OP_UPDATE) && hh_idle;
  assign hh_pair_fire = (hh_state == HH_PAIR) && !pp_busy;

  // VECTOR REGISTERS
  // The G shift rides in vector entry 32 and is kept aside for the rounding of G.
  always_ff @(posedge clk) begin
    if (hh_vec_write && queue_pivot[ws_index][2:0] == 3'(VEC_G_SHIFT / 5)) begin
      hh_g_shift <= queue_data[ws_index][(VEC_G_SHIFT % 5)*24 +: 6];
    end
  end

  // Shape field
  assign hh_shape_load = hh_vec_write && queue_pivot[ws_index][2:0] == 3'(VEC_SHAPE);

  srif_clock_gate u_shape_gate (
    .clk         (clk),
    .enable      (hh_shape_load),
    .test_enable (cg_force),
    .clk_gated   (hh_shape_clock)
  );

  // The exchanged row t is kept as its S1 word part and lane.
  assign hh_swap_row = queue_data[ws_index][78:75];

  always_ff @(posedge hh_shape_clock) begin
    for (int i = 0; i < BLOCK_ROWS; i++) begin
      hh_u_shift[i] <= queue_data[ws_index][5*i +: 5];
    end
    hh_swap <= queue_data[ws_index][79];
    hh_rshift <= queue_data[ws_index][84:80];
    if (hh_swap_row >= 4'd10) begin
      hh_swap_part <= 2'd2;
      hh_swap_lane <= 3'(hh_swap_row - 4'd10);
    end else if (hh_swap_row >= 4'd5) begin
      hh_swap_part <= 2'd1;
      hh_swap_lane <= 3'(hh_swap_row - 4'd5);
    end else begin
      hh_swap_part <= 2'd0;
      hh_swap_lane <= 3'(hh_swap_row);
    end
  end

  // DOT PRODUCT ORDER
  // With an exchange the part that holds row t is read last, so that a_t, the new a0, is
  // still in the S1 word register for the two final products.
  function automatic logic [1:0] next_part(input logic [1:0] part);
    return (part == 2'd2) ? 2'd0 : part + 2'd1;
  endfunction

  function automatic logic [3:0] part_row(input logic [1:0] part, input logic [2:0] lane);
    return 4'(part) * 4'd5 + 4'(lane);
  endfunction

  assign hh_dot_first = hh_swap ? next_part(hh_swap_part) : 2'd0;
  assign hh_dot_last  = hh_swap ? hh_swap_part : 2'd2;

  // ROW SCHEDULE
  // Steps 0 to 14 of a part: u_i G is issued at step 2i, its shift is set at 2i + 2, the
  // term goes through the shifter at 2i + 3, w_i is formed in the adder at 2i + 4 and
  // measured or rounded at 2i + 6. The shifter takes terms in odd steps and results in
  // even ones, so the term register is used in the step after it is loaded.
  logic       hh_rows_run;
  logic [2:0] hh_half;

  assign hh_half      = hh_step[3:1];
  assign hh_rows_run  = (hh_state == HH_UPD_ROWS) && (hh_step != 4'd0 || hh_g_ready);
  assign hh_term_load = hh_rows_run && !hh_step[0] && hh_step >= 4'd2 && hh_step <= 4'd10;
  assign hh_out_load  = hh_rows_run && hh_step[0] && hh_step >= 4'd5;
  assign hh_out_step  = (hh_state == HH_UPD_ROWS) && !hh_step[0] && hh_step >= 4'd6;
  assign hh_term_row  = part_row(hh_part, hh_half - 3'd1);
  assign hh_out_lane  = hh_half - 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      hh_term_step <= 1'b0;
    end else begin
      hh_term_step <= hh_term_load;
    end
  end

  always_ff @(posedge clk) begin
    if (hh_state != HH_UPD_ROWS) begin
      hh_step <= '0;
    end else if (hh_rows_run) begin
      hh_step <= hh_step + 4'd1;
    end
  end

  // PRODUCT ISSUE
  // With the exchange flag set, r and a_t change places before any product is formed.
  always_comb begin
    hh_issue_valid = 1'b0;
    hh_issue_mode  = MODE_ACC;
    hh_issue_data  = hh_block_value;
    case (hh_state)
      HH_DOT_ISSUE: begin
        hh_issue_valid = 1'b1;
      end
      HH_FINAL: begin
        hh_issue_valid = 1'b1;
        hh_issue_mode  = (hh_issue == 3'd0) ? MODE_FINAL_R : MODE_FINAL_G;
        hh_issue_data  = hh_swap ? hh_pick_value : hh_r;
      end
      HH_UPD_ROWS: begin
        hh_issue_valid = hh_rows_run && !hh_step[0] && hh_step <= 4'd8;
        hh_issue_data  = hh_g;
      end
      default: begin
      end
    endcase
  end

  // Lane of the S1 word in the next step: the product of a dot product step, a_t for the
  // final products, a_i for w_i in the step after an odd row step.
  always_ff @(posedge clk) begin
    case (hh_next)
      HH_DOT_ISSUE: begin
        hh_pick_lane <= (hh_state == HH_DOT_ISSUE) ? hh_issue + 3'd1 : 3'd0;
      end
      HH_FINAL: begin
        hh_pick_lane <= hh_swap_lane;
      end
      default: begin
        hh_pick_lane <= 3'((hh_step - 4'd3) >> 1);
      end
    endcase
  end

  assign hh_pick_value  = read24(lane_of(hh_stg_word[119:0], hh_pick_lane));
  assign hh_block_value = (hh_swap && hh_part == hh_swap_part && hh_pick_lane == hh_swap_lane) ? hh_r : hh_pick_value;

  assign hh_mul_active = hh_issue_valid;
  assign hh_operand_a  = store_read;
  assign hh_operand_b  = hh_issue_data;

  // Vector entry of the next product
  always_ff @(posedge clk) begin
    case (hh_state)
      HH_DOT_READ, HH_DOT_WAIT: begin
        hh_entry <= 6'(VEC_C) + 6'(part_row(hh_part, 3'd0));
      end
      HH_DOT_ISSUE: begin
        hh_entry <= (hh_issue == 3'd4 && hh_part == hh_dot_last) ? 6'(VEC_C0) : hh_entry + 6'd1;
      end
      HH_FINAL: begin
        hh_entry <= 6'(VEC_G0);
      end
      HH_UPD_READ, HH_UPD_WAIT: begin
        hh_entry <= 6'(VEC_U) + 6'(part_row(hh_part, 3'd0));
      end
      HH_UPD_ROWS: begin
        if (hh_issue_valid) begin
          hh_entry <= hh_entry + 6'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Products of the dot product and the final pair, three cycles to the adder
  always_ff @(posedge clk) begin
    if (rst) begin
      hh_stage_valid <= '0;
    end else begin
      hh_stage_valid <= {hh_stage_valid[3:1], hh_issue_valid && (hh_state != HH_UPD_ROWS)};
    end
  end

  always_ff @(posedge clk) begin
    hh_stage_mode[1] <= hh_issue_mode;
    for (int i = 2; i <= 4; i++) begin
      hh_stage_mode[i] <= hh_stage_mode[i-1];
    end
  end

  // G
  // G = rnd_shift(g0 a0 + P, g_shift + h) for the smallest h that brings abs(G) below
  // 2^23. With L the bit length of g0 a0 + P less its sign, h is max(0, L - 23 - g_shift)
  // or one more. The sum is rounded once at g_shift plus the first, and a result of
  // +-2^23 stands for +-2^22 at the second.
  logic              hh_g_first;
  logic              hh_g_round;
  logic              hh_g_take;
  logic signed [7:0] hh_g_top;
  logic              hh_g_over;

  assign hh_sign_length = bit_length(sum[63:1] ^ {63{sum[64]}});
  assign hh_g_first     = hh_stage_valid[4] && hh_stage_mode[4] == MODE_FINAL_G;
  assign hh_g_top       = $signed({2'b00, hh_sign_length}) - 8'sd22;
  assign hh_g_over      = sum_shifted[23] && (sum_shifted[22:0] == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      hh_g_round <= 1'b0;
      hh_g_take  <= 1'b0;
    end else begin
      hh_g_round <= hh_g_first;
      hh_g_take  <= hh_g_round;
    end
  end

  // G is loaded in both steps, the first value being of no use.
  logic hh_g_clock;

  srif_clock_gate u_g_gate (
    .clk         (clk),
    .enable      (hh_g_first || hh_g_take),
    .test_enable (cg_force),
    .clk_gated   (hh_g_clock)
  );

  always_ff @(posedge hh_g_clock) begin
    if (hh_g_first) begin
      hh_h <= (hh_g_top > $signed({2'b00, hh_g_shift})) ? 5'(hh_g_top - $signed({2'b00, hh_g_shift})) : 5'd0;
    end else begin
      hh_h <= hh_h + 5'(hh_g_over);
    end
    if (hh_g_over) begin
      hh_g <= sum_shifted[75] ? 24'hc00000 : 24'h400000;
    end else begin
      hh_g <= sum_shifted[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hh_g_ready <= 1'b0;
    end else if (hh_g_take) begin
      hh_g_ready <= 1'b1;
    end else if (hh_state == HH_LANE) begin
      hh_g_ready <= 1'b0;
    end
  end

  // ADDER CONTROL
  // Between products the sum is held. A new column starts from zero.
  logic       hh_round_on;
  logic [5:0] hh_round_exp;
  logic       hh_sign_power;

  always_comb begin
    hh_addend       = sum;
    hh_product_term = '0;
    hh_shift        = sum_shift;
    hh_round_on     = 1'b0;
    hh_round_exp    = 6'(COEF_FRAC - 1);
    if (hh_clear) begin
      hh_addend = '0;
    end
    if (hh_stage_valid[3]) begin
      hh_product_term = 65'(product);
      if (hh_stage_mode[3] == MODE_FINAL_R) begin
        hh_round_on = 1'b1;
        hh_shift    = 6'(COEF_FRAC);
      end else if (hh_stage_mode[3] == MODE_FINAL_G) begin
        hh_addend = 65'(hh_partial);
      end
    end
    if (hh_g_first) begin
      hh_shift = (hh_g_top > $signed({2'b00, hh_g_shift})) ? hh_g_top[5:0] : hh_g_shift;
    end
    if (hh_g_round) begin
      hh_round_on  = (sum_shift != '0);
      hh_round_exp = sum_shift - 6'd1;
    end
    if (hh_term_load) begin
      hh_shift = 6'(TERM_BIAS) + 6'(hh_u_shift[hh_term_row]) - 6'(hh_h);
    end
    // 2 w_i = a_i 2^21 - 2 T_i, and for the write 2^(20 + delta_i) is added, so that
    // one shift by 21 + delta_i gives rnd_shift(w_i, 20 + delta_i).
    if (hh_diff_step) begin
      hh_addend       = {{20{hh_block_value[23]}}, hh_block_value, 20'd0, 1'b1};
      hh_product_term = ~65'(product_prev);
      hh_round_on     = !hh_measure && (hh_write_shift != '0);
      hh_round_exp    = hh_write_shift;
    end
    if (hh_out_load) begin
      hh_shift = hh_write_shift + 6'd1;
    end
  end

  assign hh_round_half = hh_round_on ? (65'sd1 <<< hh_round_exp) : '0;

  // COLUMN REGISTERS
  // The dot product P, r and the S1 word each run on a gated clock.
  logic hh_partial_clock;
  logic hh_r_clock;
  logic hh_word_clock;

  srif_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (hh_stage_valid[3] && hh_stage_mode[3] == MODE_FINAL_R),
    .test_enable (cg_force),
    .clk_gated   (hh_partial_clock)
  );

  srif_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (hh_state == HH_LANE && hh_work_lane),
    .test_enable (cg_force),
    .clk_gated   (hh_r_clock)
  );

  srif_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((hh_state == HH_DOT_WAIT || hh_state == HH_UPD_WAIT) && cell_stg_rvalid),
    .test_enable (cg_force),
    .clk_gated   (hh_word_clock)
  );

  always_ff @(posedge hh_partial_clock) begin
    hh_partial <= 53'(sum);
  end

  always_ff @(posedge hh_r_clock) begin
    hh_r <= r_operand;
  end

  always_ff @(posedge hh_word_clock) begin
    hh_stg_word <= cell_stg_rdata;
  end

  // MEASURE
  // w_i is sum[64:1]. Its bit length is that of w_i less the sign, and one more for a
  // negative power of two.
  assign hh_sign_power = sum[64] && (&(~sum[63:1] | sum[64:2]));
  assign hh_w_length   = hh_sign_length + 6'(hh_sign_power);

  // ROW REGISTERS
  // The 15 six-bit fields hold the maxima L_i in the measuring pass and the row shifts
  // 20 + delta_i in the update pass, both loaded from bits 89:0 of the packet as the pass
  // starts (the measure packet carries zeros there). They turn by one row with every row
  // of a column, so that the row in hand is always at index 0. The rows of a column come
  // in order, and a column has all 15 of them.
  assign hh_length_enable = hh_start || (hh_measure ? hh_out_step : hh_out_load);
  assign hh_write_shift   = hh_length[0];

  srif_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (hh_length_enable),
    .test_enable (cg_force),
    .clk_gated   (hh_length_clock)
  );

  always_ff @(posedge hh_length_clock) begin
    if (hh_start) begin
      for (int i = 0; i < BLOCK_ROWS; i++) begin
        hh_length[i] <= queue_data[ws_index][6*i +: 6];
      end
    end else begin
      for (int i = 0; i < BLOCK_ROWS - 1; i++) begin
        hh_length[i] <= hh_length[i+1];
      end
      if (hh_measure && hh_w_length > hh_length[0]) begin
        hh_length[BLOCK_ROWS-1] <= hh_w_length;
      end else begin
        hh_length[BLOCK_ROWS-1] <= hh_length[0];
      end
    end
  end

  // The length field is held from the end of the measuring pass until the update packet
  // is taken. A cell without a block column after p holds zeros at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      ms_valid <= 1'b0;
    end else if (hh_start) begin
      ms_valid <= hh_take_measure && !hh_later;
    end else if (hh_state == HH_FINISH && hh_measure) begin
      ms_valid <= 1'b1;
    end
  end

  always_comb begin
    for (int i = 0; i < BLOCK_ROWS; i++) begin
      ms_length[6*i +: 6] = hh_length[i];
    end
  end

  // SEQUENCE OF A PIVOT
  logic hh_part_done;

  assign hh_part_done = ((hh_state == HH_UPD_ROWS) && hh_step == 4'd14 && hh_measure)
                     || ((hh_state == HH_UPD_WRITE) && cell_stg_gnt);

  always_comb begin
    hh_next = hh_state;
    case (hh_state)
      HH_IDLE: begin
        if (hh_start) begin
          hh_next = (queue_words[ws_index] == 3'd0 || (hh_take_measure && !hh_later)) ? HH_FINISH : HH_ROW_READ;
        end
      end
      HH_ROW_READ: begin
        if (hh_bank_grant) begin
          hh_next = HH_ROW_WAIT;
        end
      end
      HH_ROW_WAIT: begin
        hh_next = HH_LANE;
      end
      HH_LANE: begin
        if (hh_work_lane) begin
          hh_next = HH_DOT_READ;
        end else if (hh_lane == hh_last_lane) begin
          hh_next = HH_ROW_WRITE;
        end
      end
      HH_DOT_READ: begin
        if (cell_stg_gnt) begin
          hh_next = HH_DOT_WAIT;
        end
      end
      HH_DOT_WAIT: begin
        if (cell_stg_rvalid) begin
          hh_next = HH_DOT_ISSUE;
        end
      end
      HH_DOT_ISSUE: begin
        if (hh_issue == 3'd4) begin
          hh_next = (hh_part == hh_dot_last) ? HH_FINAL : HH_DOT_READ;
        end
      end
      HH_FINAL: begin
        if (hh_issue == 3'd1) begin
          hh_next = HH_UPD_READ;
        end
      end
      HH_UPD_READ: begin
        if (cell_stg_gnt) begin
          hh_next = HH_UPD_WAIT;
        end
      end
      HH_UPD_WAIT: begin
        if (cell_stg_rvalid) begin
          hh_next = HH_UPD_ROWS;
        end
      end
      HH_UPD_ROWS, HH_UPD_WRITE: begin
        if (hh_state == HH_UPD_ROWS && hh_step == 4'd14 && !hh_measure) begin
          hh_next = HH_UPD_WRITE;
        end else if (hh_part_done) begin
          if (hh_part != 2'd2) begin
            hh_next = HH_UPD_READ;
          end else if (hh_pair_column) begin
            hh_next = HH_PAIR;
          end else if (hh_lane == hh_last_lane) begin
            hh_next = HH_ROW_WRITE;
          end else begin
            hh_next = HH_LANE;
          end
        end
      end
      HH_PAIR: begin
        if (hh_pair_fire) begin
          hh_next = (hh_lane == hh_last_lane) ? HH_ROW_WRITE : HH_LANE;
        end
      end
      HH_ROW_WRITE: begin
        if (hh_row_done) begin
          hh_next = (hh_words_left != 3'd1) ? HH_ROW_READ : HH_FINISH;
        end
      end
      default: begin
        hh_next = HH_IDLE;
      end
    endcase
  end

  // The adder takes its block fold inputs and clears the dot product on registered
  // selects, as they fan out over all 65 bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      hh_state      <= HH_IDLE;
      hh_add_active <= 1'b0;
      hh_clear      <= 1'b0;
      hh_diff_step  <= 1'b0;
    end else begin
      hh_state      <= hh_next;
      hh_add_active <= (hh_next != HH_IDLE);
      hh_clear      <= (hh_next == HH_LANE);
      hh_diff_step  <= (hh_state == HH_UPD_ROWS) && hh_step[0] && hh_step >= 4'd3 && hh_step <= 4'd11;
    end
  end

  // The measuring pass leaves the row word unwritten.
  assign hh_row_done = (hh_state == HH_ROW_WRITE) && (hh_measure || hh_bank_grant);

  // The pivot column can only be lane 0 of the first row word, and no product reads it,
  // so the new diagonal goes into the row word as it is written.
  always_ff @(posedge clk) begin
    if (rst || hh_row_done) begin
      hh_diag_word <= 1'b0;
    end else if (hh_state == HH_LANE && hh_column == hh_row) begin
      hh_diag_word <= 1'b1;
    end
  end

  // Position within the row, the block column and its product count.
  logic hh_row_clock;

  srif_clock_gate u_hh_row_gate (
    .clk         (clk),
    .enable      (hh_state == HH_IDLE || hh_row_done),
    .test_enable (cg_force),
    .clk_gated   (hh_row_clock)
  );

  always_ff @(posedge hh_row_clock) begin
    if (hh_state == HH_IDLE) begin
      hh_measure    <= hh_take_measure;
      hh_addr       <= queue_base[ws_index];
      hh_m          <= queue_first[ws_index];
      hh_words_left <= queue_words[ws_index];
    end else begin
      hh_addr       <= hh_addr + 8'd1;
      hh_m          <= hh_m + MW'(5);
      hh_words_left <= hh_words_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    case (hh_state)
      HH_ROW_WAIT: begin
        hh_lane <= '0;
      end
      HH_LANE: begin
        hh_issue <= '0;
        hh_part  <= hh_dot_first;
        if (!hh_work_lane && hh_lane != hh_last_lane) begin
          hh_lane <= hh_lane + 3'd1;
        end
      end
      HH_DOT_ISSUE: begin
        hh_issue <= (hh_issue == 3'd4) ? 3'd0 : hh_issue + 3'd1;
        if (hh_issue == 3'd4) begin
          hh_part <= (hh_part == hh_dot_last) ? 2'd0 : next_part(hh_part);
        end
      end
      HH_FINAL: begin
        hh_issue <= (hh_issue == 3'd1) ? 3'd0 : hh_issue + 3'd1;
      end
      HH_UPD_ROWS, HH_UPD_WRITE: begin
        if (hh_part_done) begin
          hh_part <= hh_part + 2'd1;
          if (hh_part == 2'd2 && !hh_pair_column && hh_lane != hh_last_lane) begin
            hh_lane <= hh_lane + 3'd1;
          end
        end
      end
      HH_PAIR: begin
        if (hh_pair_fire && hh_lane != hh_last_lane) begin
          hh_lane <= hh_lane + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Bank and staging requests
  assign hh_bank_req   = (hh_state == HH_ROW_READ) || (hh_state == HH_ROW_WRITE && !hh_measure);
  assign hh_bank_we    = (hh_state == HH_ROW_WRITE);
  assign hh_bank_addr  = hh_addr;
  assign hh_bank_wdata = {hh_exp, rword[119:24], hh_diag_word ? hh_diag : rword[23:0]};

  assign cell_stg_req   = (hh_state == HH_DOT_READ) || (hh_state == HH_UPD_READ) || (hh_state == HH_UPD_WRITE);
  assign cell_stg_we    = (hh_state == HH_UPD_WRITE);
  assign cell_stg_addr  = hh_stg_base + 8'(hh_part);
  assign cell_stg_wdata = {hh_stg_word[127:120], out_word[4], out_word[3], out_word[2], out_word[1], out_word[0]};

  // BANK PORT
  // Priority: pivot pair read, then a finished word, then the next word read, then the
  // block fold engine. Clear, move and solve accesses take the port outright.
  assign normal_port    = !clr_active && !mv_active && !ext_valid;
  assign pp_read_grant  = normal_port && pp_read_ready;
  assign complete_grant = normal_port && complete_pending && !pp_read_ready;
  assign ws_read_grant  = normal_port && ws_read_req && !pp_read_ready && !complete_pending;
  assign hh_bank_grant  = normal_port && hh_bank_req && !pp_read_ready && !complete_pending && !ws_read_req
                       && !ws_diag_only_fire;

  always_comb begin
    bank_ce    = 1'b0;
    bank_we    = 1'b0;
    bank_addr  = '0;
    bank_wdata = '0;
    row_write  = 1'b0;
    row_write_slot = 1'b0;
    if (clr_active) begin
      bank_ce   = 1'b1;
      bank_we   = 1'b1;
      bank_addr = clr_addr;
    end else if (mv_active) begin
      if (mv_zeroing) begin
        bank_ce   = 1'b1;
        bank_we   = 1'b1;
        bank_addr = mv_write_addr;
      end else if (mv_info_write[3]) begin
        bank_ce    = 1'b1;
        bank_we    = 1'b1;
        bank_addr  = mv_write_addr;
        bank_wdata = mv_wdata;
      end else if (mv_read) begin
        bank_ce   = 1'b1;
        bank_addr = mv_read_addr;
      end
    end else if (ext_valid) begin
      bank_ce    = 1'b1;
      bank_we    = ext_we;
      bank_addr  = ext_addr;
      bank_wdata = ext_wdata;
    end else if (pp_read_grant) begin
      bank_ce   = 1'b1;
      bank_addr = pp_d_addr;
    end else if (complete_grant) begin
      bank_ce    = 1'b1;
      bank_we    = 1'b1;
      bank_addr  = desc_addr[desc_head];
      bank_wdata = complete_word;
      row_write  = 1'b1;
      row_write_slot = desc_slot[desc_head];
    end else if (ws_diag_only_fire) begin
      bank_ce    = 1'b1;
      bank_we    = 1'b1;
      bank_addr  = ws_addr;
      bank_wdata = {queue_exp[ws_index], 96'd0, queue_data[ws_index][119:96]};
      row_write  = 1'b1;
      row_write_slot = queue_slot[ws_index];
    end else if (ws_read_grant) begin
      bank_ce   = 1'b1;
      bank_addr = ws_addr;
    end else if (hh_bank_grant) begin
      bank_ce    = 1'b1;
      bank_we    = hh_bank_we;
      bank_addr  = hh_bank_addr;
      bank_wdata = hh_bank_wdata;
      row_write  = hh_bank_we;
    end
  end

  // FACTOR ROW SIZE
  // Size bits over the factor row words that a slot's rotation wrote since its last rotate
  // packet, and for slot 0 also the block fold's update pass since its update packet. The
  // boundary takes them once no cell has work of the slot left, as the headroom of the row.
  logic [19:0] write_size;

  always_comb begin
    write_size = 20'd0;
    for (int lane = 0; lane < 5; lane++) begin
      write_size = write_size | size_bits(bank_wdata[lane*24 +: 24]);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : gen_factor_size
    logic [19:0] factor_size;
    logic        factor_clear;
    logic        factor_write;

    assign factor_clear = bc_valid && ((bc_op == OP_ROTATE && bc_slot == 1'(s)) || (bc_op == OP_UPDATE && s == 0));
    assign factor_write = row_write && (row_write_slot == 1'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        factor_size <= 20'd0;
      end else if (factor_clear || factor_write) begin
        factor_size <= (factor_clear ? 20'd0 : factor_size) | (factor_write ? write_size : 20'd0);
      end
    end

    assign cell_r_size[20*s +: 20] = factor_size;
  end

  srif_sram_256x128 u_bank (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // STATUS
  logic [1:0] busy_now;
  logic       idle_now;
  logic       pipe_busy;

  assign pipe_busy = rword_valid || read_word_pending || pair_active || (stage_valid != '0)
                  || complete_pending || (desc_count != 2'd0);

  always_comb begin
    busy_now = '0;
    for (int s = 0; s < 2; s++) begin
      if (bc_valid && bc_slot == 1'(s) && bc_op <= OP_START) begin
        busy_now[s] = 1'b1;
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_live[i] && queue_slot[i] == 1'(s) && queue_op[i] <= OP_START) begin
          busy_now[s] = 1'b1;
        end
      end
      for (int i = 0; i < DESC_DEPTH; i++) begin
        if (desc_live[i] && desc_slot[i] == 1'(s)) begin
          busy_now[s] = 1'b1;
        end
      end
      for (int i = 1; i <= 7; i++) begin
        if (stage_valid[i] && tag_slot[stage_tag[i]] == 1'(s)) begin
          busy_now[s] = 1'b1;
        end
      end
      if ((rword_valid && rword_slot == 1'(s)) || (read_word_pending && read_slot == 1'(s))) begin
        busy_now[s] = 1'b1;
      end
      if (pp_busy && pp_slot == 1'(s)) begin
        busy_now[s] = 1'b1;
      end
    end
  end

  assign idle_now = (queue_count == 2'd0) && !bc_valid && !clr_active && !clr_start && !mv_active && !mv_start
                 && !pipe_busy && !pp_busy && hh_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_slot_busy <= '0;
      cell_idle      <= 1'b0;
    end else begin
      cell_slot_busy <= busy_now;
      cell_idle      <= idle_now;
    end
  end

endmodule
