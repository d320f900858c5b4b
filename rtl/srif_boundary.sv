// Boundary cell: Givens and Householder coefficients, block fold stepping and reciprocals.
module srif_boundary #(
  parameter int NUM_CELLS = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cg_force,

  // PIVOT PAIRS
  input  logic [NUM_CELLS-1:0]    pp_valid,
  input  logic [NUM_CELLS-1:0]    pp_slot,
  input  logic [NUM_CELLS*7-1:0]  pp_pivot,
  input  logic [NUM_CELLS*24-1:0] pp_diag,
  input  logic [NUM_CELLS*8-1:0]  pp_diag_exp,
  input  logic [NUM_CELLS*24-1:0] pp_x,
  input  logic [NUM_CELLS*8-1:0]  pp_x_exp,

  // ROW CONTROL
  input  logic                   row_start,
  input  logic                   row_slot,
  input  logic [6:0]             row_first,
  input  logic                   row_older,
  output logic [1:0]             row_done,

  // BLOCK CONTROL
  input  logic                   blk_start,
  input  logic [2:0]             blk_slot,
  output logic                   blk_done,
  output logic                   blk_cut,       // a block row exponent was cut to its range

  // MEASURE PACKETS
  input  logic [NUM_CELLS-1:0]    ms_valid,
  input  logic [NUM_CELLS*90-1:0] ms_length,

  // CELL STATUS
  input  logic [NUM_CELLS-1:0]   cell_full,
  input  logic [2*NUM_CELLS-1:0] cell_slot_busy,
  input  logic [40*NUM_CELLS-1:0] cell_x_size,
  input  logic [40*NUM_CELLS-1:0] cell_r_size,
  input  logic [NUM_CELLS-1:0]   cell_idle,

  // FACTOR ROW SIZES
  input  logic                   clr_start,
  input  logic                   mv_start,
  input  logic                   bs_size_valid,
  input  logic [6:0]             bs_size_row,
  input  logic [4:0]             bs_size_headroom,

  // BROADCAST
  output logic                   bc_valid,
  output logic [2:0]             bc_op,
  output logic                   bc_slot,
  output logic [6:0]             bc_pivot,
  output logic [119:0]           bc_data,
  output logic [7:0]             bc_exp,
  output logic [7:0]             bc_xexp,
  output logic [4:0]             bc_xshift,
  output logic [4:0]             bc_rshift,

  // STAGING CLIENT
  output logic                   bd_stg_req,
  output logic                   bd_stg_we,
  output logic [7:0]             bd_stg_addr,
  output logic [127:0]           bd_stg_wdata,
  input  logic                   bd_stg_gnt,
  input  logic                   bd_stg_rvalid,
  input  logic [127:0]           bd_stg_rdata,

  // RECIPROCAL
  input  logic                   rcp_valid,
  input  logic [23:0]            rcp_m,
  input  logic [7:0]             rcp_e,
  output logic                   rcp_out_valid,
  output logic [23:0]            rcp_out_m,
  output logic [7:0]             rcp_out_e
);

  // CONSTANTS
  localparam logic [2:0] OP_ROTATE     = 3'd0;
  localparam logic [2:0] OP_SKIP       = 3'd1;
  localparam logic [2:0] OP_START      = 3'd2;
  localparam logic [2:0] OP_HH_VECTOR  = 3'd3;
  localparam logic [2:0] OP_HH_UPDATE  = 3'd4;
  localparam logic [2:0] OP_HH_DONE    = 3'd5;
  localparam logic [2:0] OP_HH_MEASURE = 3'd6;

  localparam logic [1:0] MODE_GIV   = 2'd0;
  localparam logic [1:0] MODE_RCP   = 2'd1;
  localparam logic [1:0] MODE_HH    = 2'd2;
  localparam logic [1:0] MODE_PROBE = 2'd3;   // normalized in stage A, result unused

  localparam logic signed [23:0] MANT_MAX = 24'sh7fffff;
  localparam logic signed [23:0] COEF_ONE = 24'sh100000;
  localparam logic [6:0]         LAST_PIVOT = 7'd83;
  localparam int                 SEED_ENTRIES = 96;

  // ARITHMETIC HELPERS
  function automatic logic signed [23:0] sat24(input logic signed [63:0] value);
    if (value > 64'sd8388607) begin
      return MANT_MAX;
    end
    if (value < -64'sd8388607) begin
      return -MANT_MAX;
    end
    return value[23:0];
  endfunction

  // sat24 of a sum or difference of two entries, on its own width
  function automatic logic signed [23:0] sat24_sum(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return MANT_MAX;
    end
    if (value < -25'sd8388607) begin
      return -MANT_MAX;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [23:0] read24(input logic [23:0] field);
    if (field == 24'h800000) begin
      return -MANT_MAX;
    end
    return signed'(field);
  endfunction

  // Round to nearest with ties up: shift by s - 1, add one, drop the last bit.
  function automatic logic signed [63:0] rnd_shift(input logic signed [63:0] value,
                                                   input logic [5:0] shift);
    logic signed [63:0] partial;
    if (shift == 6'd0) begin
      return value;
    end
    partial = value >>> (shift - 6'd1);
    return (partial + 64'sd1) >>> 1;
  endfunction

  // Shift amount as 0..63 with a flag for amounts at or below zero.
  function automatic logic [6:0] clamp_shift(input logic signed [11:0] amount);
    if (amount <= 12'sd0) begin
      return {1'b1, 6'd0};
    end
    if (amount >= 12'sd63) begin
      return {1'b0, 6'd63};
    end
    return {1'b0, amount[5:0]};
  endfunction

  // rnd_shift of a value that is never negative, on its own width.
  function automatic logic [51:0] rnd_shift_wide(input logic [51:0] value, input logic [5:0] shift);
    logic [51:0] partial;
    if (shift == 6'd0) begin
      return value;
    end
    partial = value >> (shift - 6'd1);
    return 52'((53'(partial) + 53'd1) >> 1);
  endfunction

  // Round a lane product onto the coefficient grid. A shift at or below zero saturates.
  // clamp_shift never gives a zero shift with bit 6 low, so s - 1 needs no zero case.
  function automatic logic signed [23:0] round_coef(input logic signed [47:0] product,
                                                    input logic [6:0] shift);
    logic signed [47:0] partial;
    logic signed [48:0] rounded;
    if (shift[6]) begin
      if (product == 48'sd0) begin
        return 24'sd0;
      end
      return product[47] ? -MANT_MAX : MANT_MAX;
    end
    partial = product >>> (shift[5:0] - 6'd1);
    rounded = (49'(partial) + 49'sd1) >>> 1;
    if (rounded > 49'sd8388607) begin
      return MANT_MAX;
    end
    if (rounded < -49'sd8388607) begin
      return -MANT_MAX;
    end
    return rounded[23:0];
  endfunction

  function automatic logic [4:0] lead_shift(input logic signed [23:0] value);
    logic [22:0] magnitude;
    logic [4:0]  count;
    magnitude = value[23] ? 23'(-value) : value[22:0];
    count = 5'd0;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (magnitude[bit_index]) begin
        return count;
      end
      count = count + 5'd1;
    end
    return 5'd0;
  endfunction

  // The normalized lane from its sign and normalized magnitude. No lane is -2^23, which
  // read24 and the saturation of every other source rule out.
  function automatic logic signed [23:0] signed_lane(input logic [23:0] field);
    return field[23] ? -24'(field[22:0]) : 24'(field[22:0]);
  endfunction

  function automatic logic [4:0] bit_length23(input logic [22:0] magnitude);
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (magnitude[bit_index]) begin
        return 5'(bit_index + 1);
      end
    end
    return 5'd0;
  endfunction

  // The shift stops where the row's exponent would pass -128.
  function automatic logic [4:0] headroom_in_range(input logic [4:0] headroom, input logic [7:0] exponent);
    logic [7:0] limit;
    limit = {~exponent[7], exponent[6:0]};
    return (limit < 8'(headroom)) ? limit[4:0] : headroom;
  endfunction

  function automatic logic [5:0] bit_length52(input logic [51:0] value);
    for (int bit_index = 51; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        return 6'(bit_index + 1);
      end
    end
    return 6'd0;
  endfunction

  function automatic logic signed [9:0] sat_exp(input logic signed [11:0] value);
    if (value > 12'sd127) begin
      return 10'sd127;
    end
    if (value < -12'sd128) begin
      return -10'sd128;
    end
    return value[9:0];
  endfunction

  function automatic logic signed [9:0] max10(input logic signed [9:0] first,
                                              input logic signed [9:0] second);
    return (first > second) ? first : second;
  endfunction

  // SEED TABLE
  // Built at elaboration from integer square roots, so the table matches the model exactly.
  function automatic logic [26:0] isqrt54(input logic [53:0] value);
    logic [53:0] rest;
    logic [53:0] root;
    logic [53:0] probe;
    rest = value;
    root = 54'd0;
    for (int step = 26; step >= 0; step--) begin
      probe = root | (54'd1 << (2 * step));
      if (rest >= probe) begin
        rest = rest - probe;
        root = (root >> 1) | (54'd1 << (2 * step));
      end else begin
        root = root >> 1;
      end
    end
    return root[26:0];
  endfunction

  function automatic logic [23:0] seed_base(input int index);
    logic [53:0] quotient;
    logic [26:0] root;
    quotient = (54'd1 << 53) / 54'(index);
    root = isqrt54(quotient);
    return 24'((28'(root) + 28'd1) >> 1);
  endfunction

  function automatic logic [SEED_ENTRIES*24-1:0] seed_base_table();
    logic [SEED_ENTRIES*24-1:0] table_bits;
    for (int entry = 0; entry < SEED_ENTRIES; entry++) begin
      table_bits[entry*24 +: 24] = seed_base(entry + 32);
    end
    return table_bits;
  endfunction

  function automatic logic [SEED_ENTRIES*17-1:0] seed_step_table();
    logic [SEED_ENTRIES*17-1:0] table_bits;
    for (int entry = 0; entry < SEED_ENTRIES; entry++) begin
      table_bits[entry*17 +: 17] = 17'(seed_base(entry + 32) - seed_base(entry + 33));
    end
    return table_bits;
  endfunction

  localparam logic [SEED_ENTRIES*24-1:0] SEED_BASE = seed_base_table();
  localparam logic [SEED_ENTRIES*17-1:0] SEED_STEP = seed_step_table();

  // CLOCK GATE
  logic clk_pipe;
  logic pipe_busy;

  srif_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_busy),
    .test_enable (cg_force),
    .clk_gated   (clk_pipe)
  );

  // ROW STATE
  logic [1:0]       row_active;     // started, last pivot not yet broadcast
  logic [1:0]       row_later;      // the other slot's row started first
  logic [1:0]       start_pending;
  logic [1:0]       start_sent;
  logic [6:0]       start_first [2];
  logic [7:0]       progress [2];   // last pivot broadcast plus one, f after the start packet
  logic [1:0]       row_drain;
  logic [1:0]       drain_wait [2];
  logic             blk_active;

  // PAIR INTAKE
  logic [1:0]             pend_valid;
  logic [1:0]             pend_waited;
  logic [6:0]             pend_pivot [2];
  logic signed [23:0]     pend_diag [2];
  logic [7:0]             pend_diag_exp [2];
  logic signed [23:0]     pend_x [2];
  logic [7:0]             pend_x_exp [2];
  logic [4:0]             pend_age [2];

  logic                   rcp_pend_valid;
  logic signed [23:0]     rcp_pend_m;
  logic [7:0]             rcp_pend_e;

  logic [1:0]             arrive;
  logic [1:0]             slot_busy;
  logic [6:0]             arrive_pivot [2];
  logic [23:0]            arrive_diag [2];
  logic [7:0]             arrive_diag_exp [2];
  logic [23:0]            arrive_x [2];
  logic [7:0]             arrive_x_exp [2];
  logic                   hh_pair_valid;
  logic [23:0]            hh_pair_diag;
  logic [7:0]             hh_pair_exp;

  always_comb begin
    arrive = 2'b00;
    hh_pair_valid = 1'b0;
    hh_pair_diag = 24'd0;
    hh_pair_exp = 8'd0;
    for (int slot = 0; slot < 2; slot++) begin
      arrive_pivot[slot] = 7'd0;
      arrive_diag[slot] = 24'd0;
      arrive_diag_exp[slot] = 8'd0;
      arrive_x[slot] = 24'd0;
      arrive_x_exp[slot] = 8'd0;
    end
    for (int cell_index = 0; cell_index < NUM_CELLS; cell_index++) begin
      if (pp_valid[cell_index] && blk_active) begin
        hh_pair_valid = 1'b1;
        hh_pair_diag = pp_diag[cell_index*24 +: 24];
        hh_pair_exp = pp_diag_exp[cell_index*8 +: 8];
      end else if (pp_valid[cell_index]) begin
        arrive[pp_slot[cell_index]] = 1'b1;
        arrive_pivot[pp_slot[cell_index]] = pp_pivot[cell_index*7 +: 7];
        arrive_diag[pp_slot[cell_index]] = pp_diag[cell_index*24 +: 24];
        arrive_diag_exp[pp_slot[cell_index]] = pp_diag_exp[cell_index*8 +: 8];
        arrive_x[pp_slot[cell_index]] = pp_x[cell_index*24 +: 24];
        arrive_x_exp[pp_slot[cell_index]] = pp_x_exp[cell_index*8 +: 8];
      end
    end
  end

  // HOUSEHOLDER INJECTION (driven by the block fold sequencer below)
  logic                   inj_want;
  logic                   inj_valid;
  logic                   mac_in_valid;       // block fold multiply, issued to multiplier 3
  logic [1:0]             inj_mode;
  logic [4:0]             inj_tag;            // carried in the pivot field
  logic signed [23:0]     inj_lane_d;
  logic [7:0]             inj_exp_d;
  logic signed [23:0]     inj_lane_x;
  logic [7:0]             inj_exp_x;

  // MULTIPLIER RESERVATION
  // Bit i of a multiplier's field is its first stage i cycles from now, bit 0 the present
  // cycle. A token that enters stage A now uses its multipliers 1, 7, 9 and 11 cycles later.
  localparam logic [11:0] USE_ALL   = 12'b1010_1000_0010;
  localparam logic [11:0] USE_STEP  = 12'b1010_1010_0010;   // USE_ALL and the seed product
  localparam logic [11:0] USE_PASS  = 12'b0010_1010_0000;
  localparam logic [11:0] USE_LATE  = 12'b1010_0000_0000;
  localparam logic [11:0] USE_ENDS  = 12'b1000_1000_0000;
  localparam logic [11:0] USE_FIRST = 12'b0000_0000_0010;

  // Fields of multipliers 3, 2 and 1, high to low.
  function automatic logic [35:0] mult_needs(input logic [1:0] mode, input logic square_probe);
    case (mode)
      MODE_GIV, MODE_RCP: return {USE_ENDS, USE_ALL, USE_STEP};
      MODE_HH:            return {USE_ENDS, USE_LATE, USE_PASS};
      default:            return square_probe ? {24'd0, USE_FIRST} : 36'd0;
    endcase
  endfunction

  logic [35:0]            mult_taken;
  logic [35:0]            mult_claim;
  logic [35:0]            mult_next;
  logic                   inj_fits;
  logic                   rcp_fits;
  logic                   pair_fits;

  assign inj_fits = !(|(mult_needs(inj_mode, inj_tag[4]) & mult_taken));
  assign rcp_fits = !(|(mult_needs(MODE_RCP, 1'b0) & mult_taken));
  assign pair_fits = !(|(mult_needs(MODE_GIV, 1'b0) & mult_taken));
  assign inj_valid = inj_want && inj_fits;

  // TOKEN FILE ENTRIES
  localparam int FILE_ENTRIES = 3;

  logic [1:0]             file_next;
  logic                   file_take;
  logic                   file_out_write;

  logic [23:0]            lane_norm_d [4];    // sign and normalized magnitude
  logic [23:0]            lane_norm_x [4];
  logic signed [9:0]      out_new_exp [4];
  logic [7:0]             out_new_xexp [4];
  logic                   out_neg [4];
  logic [6:0]             out_shift_cr [4];
  logic [6:0]             out_shift_sr [4];
  logic [6:0]             out_shift_cx [4];
  logic [6:0]             out_shift_sx [4];
  logic [6:0]             out_shift_diag [4];

  // ROW HEADROOM
  // A pair waits at the intake until no cell has work of its slot left, so that the size
  // bits of every cell cover the whole row in flight. The rotation then shifts the row up
  // by its headroom, 20 less the bit length of its largest entry.
  logic [19:0]            size_bits [2];
  logic [4:0]             size_headroom [2];
  logic [4:0]             pair_headroom [2];

  // Factor row j is taken at its own headroom in the same way. The headroom of every
  // factor row is kept in a table, which the pick of a pair reads.
  logic [4:0]             factor_read;
  logic [4:0]             pair_rheadroom [2];
  logic [1:0]             factor_wait;        // the other row's record of this pivot is due
  logic [4:0]             hh_pair_shift;
  logic [4:0]             hh_rshift;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      size_bits[slot] = 20'd0;
      for (int cell_index = 0; cell_index < NUM_CELLS; cell_index++) begin
        size_bits[slot] = size_bits[slot] | cell_x_size[40 * cell_index + 20 * slot +: 20];
      end
      size_headroom[slot] = 5'd20;
      for (int bit_index = 0; bit_index < 20; bit_index++) begin
        if (size_bits[slot][bit_index]) begin
          size_headroom[slot] = 5'(19 - bit_index);
        end
      end
    end
  end

  // STAGE A: SELECT AND NORMALIZE LANES
  // The lanes are chosen before the reservation is known, so only the valid bit waits for
  // it. A block fold that wants the intake holds it even while its token does not fit.
  logic                   pair_slot;
  logic [1:0]             pick;
  logic                   take_pair;
  logic                   take_rcp;

  logic [1:0] pend_ready;
  assign pend_ready = pend_valid & ~slot_busy & ~factor_wait;
  assign pair_slot = !(pend_ready[0] && !(pend_ready[1] && pend_waited[1] && !pend_waited[0]));
  assign take_rcp = rcp_pend_valid && !inj_want && rcp_fits;
  assign take_pair = (|pend_ready) && !inj_want && !rcp_pend_valid && pair_fits;
  assign pick = take_pair ? (pair_slot ? 2'b10 : 2'b01) : 2'b00;

  logic                   sel_valid;
  logic [1:0]             sel_mode;
  logic                   sel_slot;
  logic [4:0]             sel_tag;
  logic signed [23:0]     sel_lane_d;
  logic [7:0]             sel_exp_d;
  logic signed [23:0]     sel_lane_x;
  logic [7:0]             sel_exp_x;
  logic                   sel_to_hh;
  logic [4:0]             sel_age;

  always_comb begin
    sel_valid = 1'b0;
    sel_mode = MODE_GIV;
    sel_slot = 1'b0;
    sel_tag = 5'd0;
    sel_lane_d = 24'sd0;
    sel_exp_d = 8'd0;
    sel_lane_x = 24'sd0;
    sel_exp_x = 8'd0;
    sel_to_hh = 1'b0;
    sel_age = 5'd0;
    if (inj_want) begin
      sel_valid = inj_fits;
      sel_mode = inj_mode;
      sel_tag = inj_tag;
      sel_lane_d = inj_lane_d;
      sel_exp_d = inj_exp_d;
      sel_lane_x = inj_lane_x;
      sel_exp_x = inj_exp_x;
      sel_to_hh = 1'b1;
    end else if (rcp_pend_valid) begin
      sel_valid = rcp_fits;
      sel_mode = MODE_RCP;
      sel_lane_d = rcp_pend_m;
      sel_exp_d = rcp_pend_e;
      sel_lane_x = rcp_pend_m[23] ? -24'sh400000 : 24'sh400000;
    end else begin
      sel_valid = take_pair;
      sel_slot = pair_slot;
      sel_lane_d = pend_diag[pair_slot];
      sel_exp_d = pend_diag_exp[pair_slot];
      sel_lane_x = pend_x[pair_slot];
      sel_exp_x = pend_x_exp[pair_slot];
      sel_age = pend_age[pair_slot];
    end
  end

  // The block fold's multiply-accumulate unit takes multiplier 3 one cycle after it issues.
  assign mult_claim = (sel_valid ? mult_needs(sel_mode, sel_tag[4]) : 36'd0)
                    | (mac_in_valid ? {10'd0, 1'b1, 25'd0} : 36'd0);

  always_comb begin
    for (int unit = 0; unit < 3; unit++) begin
      mult_next[unit*12 +: 12] = (mult_taken[unit*12 +: 12] | mult_claim[unit*12 +: 12]) >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mult_taken <= 36'd0;
    end else begin
      mult_taken <= mult_next;
    end
  end

  logic [4:0]             sel_shift_d;
  logic [4:0]             sel_shift_x;

  assign sel_shift_d = lead_shift(sel_lane_d);
  assign sel_shift_x = lead_shift(sel_lane_x);

  // The normalized magnitudes are registered too, so the squares of stage B start at a
  // register and not behind a negation.
  logic [22:0]            sel_mag_d;
  logic [22:0]            sel_mag_x;

  assign sel_mag_d = (sel_lane_d[23] ? 23'(-sel_lane_d) : sel_lane_d[22:0]) << sel_shift_d;
  assign sel_mag_x = (sel_lane_x[23] ? 23'(-sel_lane_x) : sel_lane_x[22:0]) << sel_shift_x;

  // Pipeline valid bits and tags run on the free clock, the data on the gated clock.
  logic                   a_valid;
  logic [1:0]             a_mode;
  logic                   a_slot;
  logic [4:0]             a_tag;              // block fold item, 16 for the probe of d
  logic                   a_to_hh;
  logic                   a_skip;
  logic                   a_swap;
  logic                   a_zero;
  logic [4:0]             a_age;
  logic [22:0]            a_mag_d;
  logic [22:0]            a_mag_x;
  logic [4:0]             a_shift_d;
  logic [4:0]             a_shift_x;
  logic signed [9:0]      a_exp_d;
  logic signed [9:0]      a_exp_x;
  logic                   a_zero_d;           // lane d is zero
  logic                   a_zero_x;
  logic [1:0]             a_entry;            // token file entry

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    a_mode <= sel_mode;
    a_slot <= sel_slot;
    a_tag <= sel_tag;
    a_to_hh <= sel_to_hh;
    a_skip <= (sel_mode == MODE_GIV) && (sel_lane_x == 24'sd0);
    a_swap <= (sel_mode == MODE_GIV) && (sel_lane_d == 24'sd0) && (sel_lane_x != 24'sd0);
    a_zero <= (sel_mode == MODE_RCP) && (sel_lane_d == 24'sd0);
    a_age <= sel_age;
    a_mag_d <= sel_mag_d;
    a_mag_x <= sel_mag_x;
    a_shift_d <= sel_shift_d;
    a_shift_x <= sel_shift_x;
    a_exp_d <= 10'(signed'(sel_exp_d));
    a_exp_x <= 10'(signed'(sel_exp_x));
    a_zero_d <= (sel_lane_d == 24'sd0);
    a_zero_x <= (sel_lane_x == 24'sd0);
    a_entry <= file_next;
  end

  // SHARED MULTIPLIERS
  // Index 0 is multiplier 1. The sums are read by the stage registers of every use.
  logic signed [24:0]     mult_a [3];
  logic [23:0]            mult_b [3];
  logic signed [36:0]     mult_part [3][2];
  logic signed [48:0]     mult_const [3];
  logic signed [48:0]     mult_sum [3];
  logic                   mac_op_valid;       // block fold operands for multiplier 3
  logic signed [23:0]     mac_op_a;
  logic [23:0]            mac_op_b;

  // BLOCK FOLD SQUARES (formed by the sequencer below)
  logic [45:0]            hh_diag_square;
  logic [51:0]            hh_rest;
  logic                   hh_align_side;      // the sum of the rows is the one shifted
  logic [5:0]             hh_align;
  logic                   hh_live;            // a block entry is left after the exchange

  // STAGE B: SQUARES AND ALIGNMENT SHIFTS
  logic signed [9:0]      a_norm_exp_d;
  logic signed [9:0]      a_norm_exp_x;
  logic signed [9:0]      a_big;

  assign a_norm_exp_d = a_exp_d - 10'(a_shift_d);
  assign a_norm_exp_x = a_exp_x - 10'(a_shift_x);

  always_comb begin
    if (a_mode == MODE_RCP || a_zero_x) begin
      a_big = a_norm_exp_d;
    end else if (a_zero_d) begin
      a_big = a_norm_exp_x;
    end else begin
      a_big = max10(a_norm_exp_d, a_norm_exp_x);
    end
  end

  logic                   b1_valid;
  logic [1:0]             b1_mode;
  logic [1:0]             b1_entry;
  logic                   b1_slot;
  logic                   b1_probe_d;         // probe of d (tag 16)
  logic                   b1_to_hh;
  logic                   b1_skip;
  logic                   b1_swap;
  logic                   b1_zero;
  logic [4:0]             b1_age;
  logic signed [9:0]      b1_exp_d;
  logic signed [9:0]      b1_exp_x;
  logic signed [9:0]      b1_norm_exp_d;
  logic signed [9:0]      b1_norm_exp_x;
  logic signed [9:0]      b1_big;
  logic [6:0]             b1_align_d;
  logic [6:0]             b1_align_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= a_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    b1_mode <= a_mode;
    b1_entry <= a_entry;
    b1_slot <= a_slot;
    b1_probe_d <= a_tag[4];
    b1_to_hh <= a_to_hh;
    b1_skip <= a_skip;
    b1_swap <= a_swap;
    b1_zero <= a_zero;
    b1_age <= a_age;
    b1_exp_d <= a_exp_d;
    b1_exp_x <= a_exp_x;
    b1_norm_exp_d <= a_norm_exp_d;
    b1_norm_exp_x <= a_norm_exp_x;
    b1_big <= a_big;
    b1_align_d <= clamp_shift((12'(a_big) - 12'(a_norm_exp_d)) <<< 1);
    b1_align_x <= clamp_shift((12'(a_big) - 12'(a_norm_exp_x)) <<< 1);
  end

  // Root and coefficient passes bring the block fold's squares unaligned, and stage C
  // aligns and adds them as it does for a pair. The larger square is never shifted.
  logic [5:0]             b1_shift_d;
  logic [5:0]             b1_shift_x;
  logic                   b1_side;            // the x square is the one shifted
  logic [51:0]            b1_term_d;
  logic [51:0]            b1_term_x;

  assign b1_shift_d = (b1_mode == MODE_HH) ? (hh_align_side ? 6'd0 : hh_align)
                    : (b1_align_d[6] ? 6'd0 : b1_align_d[5:0]);
  assign b1_shift_x = (b1_mode == MODE_HH) ? (hh_align_side ? hh_align : 6'd0)
                    : (b1_align_x[6] ? 6'd0 : b1_align_x[5:0]);

  // A probe keeps the square of d on the unshifted side, where the block fold takes it.
  assign b1_side = (b1_mode != MODE_PROBE) && (b1_shift_x != 6'd0);
  assign b1_term_d = (b1_mode == MODE_HH) ? 52'(hh_diag_square) : 52'(mult_sum[0][45:0]);
  assign b1_term_x = (b1_mode == MODE_HH) ? (hh_live ? hh_rest : 52'd0)
                   : (b1_mode == MODE_RCP) ? 52'd0 : 52'(mult_sum[1][45:0]);

  logic                   b2_valid;
  logic [1:0]             b2_mode;
  logic [1:0]             b2_entry;
  logic                   b2_slot;
  logic                   b2_probe_d;
  logic                   b2_to_hh;
  logic                   b2_skip;
  logic                   b2_swap;
  logic                   b2_zero;
  logic [4:0]             b2_age;
  logic signed [9:0]      b2_exp_d;
  logic signed [9:0]      b2_exp_x;
  logic signed [9:0]      b2_norm_exp_d;
  logic signed [9:0]      b2_norm_exp_x;
  logic signed [9:0]      b2_big;
  logic [5:0]             b2_align;
  logic [51:0]            b2_small;           // the square that stage C shifts
  logic [51:0]            b2_large;

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    b2_mode <= b1_mode;
    b2_entry <= b1_entry;
    b2_slot <= b1_slot;
    b2_probe_d <= b1_probe_d;
    b2_to_hh <= b1_to_hh;
    b2_skip <= b1_skip;
    b2_swap <= b1_swap;
    b2_zero <= b1_zero;
    b2_age <= b1_age;
    b2_exp_d <= b1_exp_d;
    b2_exp_x <= b1_exp_x;
    b2_norm_exp_d <= b1_norm_exp_d;
    b2_norm_exp_x <= b1_norm_exp_x;
    b2_big <= b1_big;
    b2_align <= b1_side ? b1_shift_x : b1_shift_d;
    b2_small <= b1_side ? b1_term_x : b1_term_d;
    b2_large <= b1_side ? b1_term_d : b1_term_x;
  end

  // STAGE C: ALIGN AND ADD
  // The smaller square is shifted, with its rounding bit as the carry into the sum.
  logic signed [9:0]      hh_big;
  logic signed [9:0]      hh_floor;
  logic [63:0]            b2_small_wide;
  logic                   b2_half;
  logic [51:0]            b2_total;

  assign b2_small_wide = 64'(b2_small);
  assign b2_half = (b2_align != 6'd0) && b2_small_wide[b2_align - 6'd1];
  assign b2_total = b2_large + (b2_small >> b2_align) + 52'(b2_half);

  logic                   c_valid;
  logic [1:0]             c_mode;
  logic [1:0]             c_entry;
  logic                   c_slot;
  logic                   c_to_hh;
  logic                   c_skip;
  logic                   c_swap;
  logic                   c_zero;
  logic [4:0]             c_age;
  logic signed [9:0]      c_exp_d;
  logic signed [9:0]      c_exp_x;
  logic signed [9:0]      c_norm_exp_d;
  logic signed [9:0]      c_norm_exp_x;
  logic signed [9:0]      c_big;
  logic [51:0]            c_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    c_mode <= b2_mode;
    c_entry <= b2_entry;
    c_slot <= b2_slot;
    c_to_hh <= b2_to_hh;
    c_skip <= b2_skip;
    c_swap <= b2_swap;
    c_zero <= b2_zero;
    c_age <= b2_age;
    c_exp_d <= b2_exp_d;
    c_exp_x <= b2_exp_x;
    c_norm_exp_d <= b2_norm_exp_d;
    c_norm_exp_x <= b2_norm_exp_x;
    c_big <= (b2_mode == MODE_HH) ? hh_big : b2_big;
    c_total <= b2_total;
  end

  // STAGE N: EVEN NORMALIZATION AND SEED TABLE
  logic signed [2:0]      c_k;
  logic [5:0]             c_norm_shift;
  logic [51:0]            c_rounded;
  logic [23:0]            c_radicand;
  logic [6:0]             c_index;

  always_comb begin
    if (c_total[50]) begin
      c_k = -3'sd3;
    end else if (c_total[49] || c_total[48]) begin
      c_k = -3'sd2;
    end else if (c_total[47] || c_total[46]) begin
      c_k = -3'sd1;
    end else begin
      c_k = 3'sd0;
    end
  end

  assign c_norm_shift = 6'(22 - 2 * int'(c_k));
  // The shift is 22 to 28, and its rounding bit is added as a carry.
  assign c_rounded = (c_total >> c_norm_shift) + 52'(c_total[c_norm_shift - 6'd1]);
  assign c_radicand = (c_rounded > 52'hffffff) ? 24'hffffff : c_rounded[23:0];
  assign c_index = (c_radicand[23:17] < 7'd32) ? 7'd0 : c_radicand[23:17] - 7'd32;

  logic                   n_valid;
  logic [1:0]             n_mode;
  logic [1:0]             n_entry;
  logic                   n_slot;
  logic                   n_to_hh;
  logic                   n_skip;
  logic                   n_swap;
  logic                   n_zero;
  logic [4:0]             n_age;
  logic signed [9:0]      n_exp_d;
  logic signed [9:0]      n_exp_x;
  logic signed [9:0]      n_norm_exp_d;
  logic signed [9:0]      n_norm_exp_x;
  logic signed [9:0]      n_big;
  logic signed [9:0]      n_factor_base;
  logic signed [9:0]      n_incoming_base;
  logic signed [9:0]      n_exp_size;
  logic signed [9:0]      c_exp_size;
  logic signed [9:0]      n_exp_factor;
  logic signed [9:0]      c_exp_factor;
  logic signed [2:0]      n_k;
  logic [23:0]            n_radicand;
  logic [23:0]            n_base;
  logic [16:0]            n_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      n_valid <= 1'b0;
    end else begin
      n_valid <= c_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    n_mode <= c_mode;
    n_entry <= c_entry;
    n_slot <= c_slot;
    n_to_hh <= c_to_hh;
    n_skip <= c_skip;
    n_swap <= c_swap;
    n_zero <= c_zero;
    n_age <= c_age;
    n_exp_d <= c_exp_d;
    n_exp_x <= c_exp_x;
    n_norm_exp_d <= c_norm_exp_d;
    n_norm_exp_x <= c_norm_exp_x;
    n_big <= c_big;
    n_factor_base <= c_exp_factor + c_norm_exp_x - c_big;
    n_incoming_base <= c_exp_size + c_norm_exp_d - c_big;
    n_exp_size <= c_exp_size;
    n_exp_factor <= c_exp_factor;
    n_k <= c_k;
    n_radicand <= c_radicand;
    n_base <= SEED_BASE[int'(c_index) * 24 +: 24];
    n_step <= SEED_STEP[int'(c_index) * 17 +: 17];
  end

  assign c_exp_size = (c_mode == MODE_GIV) ? c_exp_x - 10'(pair_headroom[c_slot]) : c_exp_x;
  assign c_exp_factor = (c_mode == MODE_GIV) ? c_exp_d - 10'(pair_rheadroom[c_slot]) : c_exp_d;

  // STAGE S1: ROW EXPONENT
  logic signed [9:0]      n_norm_exp;
  logic signed [9:0]      n_fit_d;
  logic signed [9:0]      n_fit_x;
  logic signed [9:0]      n_floor;
  logic signed [9:0]      n_new_exp;
  logic signed [9:0]      n_head_d;
  logic signed [9:0]      n_head_x;
  logic signed [9:0]      n_fit_factor;
  logic signed [9:0]      n_fit_incoming;
  logic signed [9:0]      n_new_xexp;

  assign n_norm_exp = n_big + 10'sd1 - 10'(n_k);
  assign n_head_d = n_norm_exp_d - n_big + 10'(n_k) + 10'sd1;
  assign n_head_x = n_norm_exp_x - n_big + 10'(n_k) + 10'sd1;
  assign n_fit_d = n_exp_factor + ((n_head_d < 10'sd0) ? n_head_d : 10'sd0);
  assign n_fit_x = n_exp_size + ((n_head_x < 10'sd0) ? n_head_x : 10'sd0);
  assign n_floor = (n_mode == MODE_HH) ? hh_floor : max10(n_fit_d, n_fit_x);

  // The new x holds the factor row scaled by s and the incoming row scaled by c, and
  // takes the lowest exponent at which both fit, both rows taken at their size. The
  // exponent sums without k are formed a stage early to keep this path short.
  assign n_fit_factor = (n_head_x < 10'sd0) ? n_factor_base + 10'(n_k) + 10'sd1 : n_exp_factor;
  assign n_fit_incoming = (n_head_d < 10'sd0) ? n_incoming_base + 10'(n_k) + 10'sd1 : n_exp_size;

  always_comb begin
    if (n_mode == MODE_RCP) begin
      n_new_exp = 10'(n_k) - n_big;
    end else if (n_skip) begin
      n_new_exp = n_exp_d;
    end else if (n_swap) begin
      n_new_exp = n_exp_size;
    end else begin
      n_new_exp = sat_exp(12'(max10(n_norm_exp, n_floor)));
    end
  end

  always_comb begin
    if (n_skip) begin
      n_new_xexp = n_exp_x;
    end else if (n_swap) begin
      n_new_xexp = n_exp_size;
    end else begin
      n_new_xexp = sat_exp(12'(max10(n_fit_incoming, n_fit_factor)));
    end
  end

  logic                   s1_valid;
  logic [1:0]             s1_mode;
  logic [1:0]             s1_entry;
  logic                   s1_slot;
  logic                   s1_to_hh;
  logic                   s1_skip;
  logic                   s1_swap;
  logic                   s1_zero;
  logic [4:0]             s1_age;
  logic signed [9:0]      s1_exp_factor;
  logic signed [9:0]      s1_exp_size;
  logic signed [9:0]      s1_norm_exp_d;
  logic signed [9:0]      s1_norm_exp_x;
  logic signed [9:0]      s1_big;
  logic signed [2:0]      s1_k;
  logic signed [9:0]      s1_new_exp;
  logic signed [9:0]      s1_new_xexp;
  logic [23:0]            s1_radicand;
  logic [23:0]            s1_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= n_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    s1_mode <= n_mode;
    s1_entry <= n_entry;
    s1_slot <= n_slot;
    s1_to_hh <= n_to_hh;
    s1_skip <= n_skip;
    s1_swap <= n_swap;
    s1_zero <= n_zero;
    s1_age <= n_age;
    s1_exp_factor <= n_exp_factor;
    s1_exp_size <= n_exp_size;
    s1_norm_exp_d <= n_norm_exp_d;
    s1_norm_exp_x <= n_norm_exp_x;
    s1_big <= n_big;
    s1_k <= n_k;
    s1_new_exp <= n_new_exp;
    s1_new_xexp <= n_new_xexp;
    s1_radicand <= n_radicand;
    s1_base <= n_base;
  end

  // STAGE S2: SEED AND OUTPUT SHIFTS
  logic [23:0]            s1_seed;
  logic signed [11:0]     s1_base_shift;

  // The seed product was formed on multiplier 1 from the stage N registers.
  logic [33:0]            s1_seed_product;

  assign s1_seed_product = mult_sum[0][33:0];
  assign s1_seed = s1_base - 24'(rnd_shift(64'(s1_seed_product), 6'd17));

  assign s1_base_shift = 12'sd25 - 12'(s1_k) + 12'(s1_big);

  logic                   s2_valid;
  logic [1:0]             s2_mode;
  logic [1:0]             s2_entry;
  logic                   s2_slot;
  logic                   s2_to_hh;
  logic                   s2_skip;
  logic                   s2_swap;
  logic                   s2_zero;
  logic [4:0]             s2_age;
  logic signed [23:0]     s2_norm_d;
  logic signed [23:0]     s2_norm_x;
  logic [23:0]            s2_radicand;
  logic [23:0]            s2_seed;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    s2_mode <= s1_mode;
    s2_entry <= s1_entry;
    s2_slot <= s1_slot;
    s2_to_hh <= s1_to_hh;
    s2_skip <= s1_skip;
    s2_swap <= s1_swap;
    s2_zero <= s1_zero;
    s2_age <= s1_age;
    s2_norm_d <= signed_lane(lane_norm_d[s1_entry]);
    s2_norm_x <= signed_lane(lane_norm_x[s1_entry]);
    s2_radicand <= s1_radicand;
    s2_seed <= s1_seed;
  end

  // TOKEN FILE
  // A token with lanes takes an entry at the intake. Its normalized lanes are written there
  // and read on the way into stage S2, and the output shifts and exponents that stage S1
  // forms are written on the way into S2 and read on the way into stage R, so neither
  // travels through the stages between. The multiplier reservations let at most three
  // tokens with lanes enter within seven cycles, so an entry is free again by its next turn.
  assign file_take = sel_valid && (sel_mode != MODE_PROBE);
  assign file_out_write = s1_valid && (s1_mode != MODE_PROBE);

  always_ff @(posedge clk) begin
    if (rst) begin
      file_next <= 2'd0;
    end else if (file_take) begin
      file_next <= (file_next == 2'(FILE_ENTRIES - 1)) ? 2'd0 : file_next + 2'd1;
    end
  end

  for (genvar entry = 0; entry < FILE_ENTRIES; entry++) begin : gen_file
    logic                 lane_clock;
    logic                 out_clock;
    logic [23:0]          entry_norm_d;
    logic [23:0]          entry_norm_x;
    logic signed [9:0]    entry_new_exp;
    logic [7:0]           entry_new_xexp;
    logic                 entry_neg;
    logic [6:0]           entry_shift_cr;
    logic [6:0]           entry_shift_sr;
    logic [6:0]           entry_shift_cx;
    logic [6:0]           entry_shift_sx;
    logic [6:0]           entry_shift_diag;

    srif_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (file_take && file_next == 2'(entry)),
      .test_enable (cg_force),
      .clk_gated   (lane_clock)
    );

    srif_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (file_out_write && s1_entry == 2'(entry)),
      .test_enable (cg_force),
      .clk_gated   (out_clock)
    );

    always_ff @(posedge lane_clock) begin
      entry_norm_d <= {sel_lane_d[23], sel_mag_d};
      entry_norm_x <= {sel_lane_x[23], sel_mag_x};
    end

    always_ff @(posedge out_clock) begin
      entry_new_exp <= s1_new_exp;
      entry_new_xexp <= s1_new_xexp[7:0];
      entry_neg <= lane_norm_x[s1_entry][23];
      entry_shift_cr <= clamp_shift(s1_base_shift - 12'(s1_norm_exp_d) - 12'(s1_exp_factor) + 12'(s1_new_exp));
      entry_shift_sr <= (s1_mode == MODE_RCP) ? 7'd23
                    : clamp_shift(s1_base_shift - 12'(s1_norm_exp_x) - 12'(s1_exp_size) + 12'(s1_new_exp));
      entry_shift_cx <= clamp_shift(s1_base_shift - 12'(s1_norm_exp_d) - 12'(s1_exp_size) + 12'(s1_new_xexp));
      entry_shift_sx <= clamp_shift(s1_base_shift - 12'(s1_norm_exp_x) - 12'(s1_exp_factor) + 12'(s1_new_xexp));
      entry_shift_diag <= clamp_shift(12'sd23 + 12'(s1_k) + 12'(s1_new_exp) - 12'(s1_big));
    end

    assign lane_norm_d[entry] = entry_norm_d;
    assign lane_norm_x[entry] = entry_norm_x;
    assign out_new_exp[entry] = entry_new_exp;
    assign out_new_xexp[entry] = entry_new_xexp;
    assign out_neg[entry] = entry_neg;
    assign out_shift_cr[entry] = entry_shift_cr;
    assign out_shift_sr[entry] = entry_shift_sr;
    assign out_shift_cx[entry] = entry_shift_cx;
    assign out_shift_sx[entry] = entry_shift_sx;
    assign out_shift_diag[entry] = entry_shift_diag;
  end

  // Entry 3 is never taken, and reads of it give entry 2.
  assign lane_norm_d[3] = lane_norm_d[2];
  assign lane_norm_x[3] = lane_norm_x[2];
  assign out_new_exp[3] = out_new_exp[2];
  assign out_new_xexp[3] = out_new_xexp[2];
  assign out_neg[3] = out_neg[2];
  assign out_shift_cr[3] = out_shift_cr[2];
  assign out_shift_sr[3] = out_shift_sr[2];
  assign out_shift_cx[3] = out_shift_cx[2];
  assign out_shift_sx[3] = out_shift_sx[2];
  assign out_shift_diag[3] = out_shift_diag[2];

  // STAGE W: NEWTON PRODUCTS WITH THE LANE PRODUCTS BESIDE THEM
  logic                   w1_valid;
  logic [1:0]             w1_mode;
  logic [1:0]             w1_entry;
  logic                   w1_slot;
  logic                   w1_to_hh;
  logic                   w1_skip;
  logic                   w1_swap;
  logic                   w1_zero;
  logic [4:0]             w1_age;
  logic [23:0]            w1_radicand;
  logic [23:0]            w1_seed;

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    w1_mode <= s2_mode;
    w1_entry <= s2_entry;
    w1_slot <= s2_slot;
    w1_to_hh <= s2_to_hh;
    w1_skip <= s2_skip;
    w1_swap <= s2_swap;
    w1_zero <= s2_zero;
    w1_age <= s2_age;
    w1_radicand <= s2_radicand;
    w1_seed <= s2_seed;
  end

  logic                   w2_valid;
  logic [1:0]             w2_mode;
  logic [1:0]             w2_entry;
  logic                   w2_slot;
  logic                   w2_to_hh;
  logic                   w2_skip;
  logic                   w2_swap;
  logic                   w2_zero;
  logic [4:0]             w2_age;
  logic [23:0]            w2_radicand;
  logic signed [24:0]     w2_radicand_neg;    // for the Newton product, negated a stage early
  logic [23:0]            w2_seed;
  logic [23:0]            w2_square;
  logic signed [23:0]     w2_lane_d;
  logic signed [23:0]     w2_lane_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    w2_mode <= w1_mode;
    w2_entry <= w1_entry;
    w2_slot <= w1_slot;
    w2_to_hh <= w1_to_hh;
    w2_skip <= w1_skip;
    w2_swap <= w1_swap;
    w2_zero <= w1_zero;
    w2_age <= w1_age;
    w2_radicand <= w1_radicand;
    w2_radicand_neg <= -25'(w1_radicand);
    w2_seed <= w1_seed;
    w2_square <= mult_sum[0][46:23];
    w2_lane_d <= mult_sum[1][46:23];
    w2_lane_x <= mult_sum[2][46:23];
  end

  // STAGE T: NEWTON CORRECTION
  logic                   t1_valid;
  logic [1:0]             t1_mode;
  logic [1:0]             t1_entry;
  logic                   t1_slot;
  logic                   t1_to_hh;
  logic                   t1_skip;
  logic                   t1_swap;
  logic                   t1_zero;
  logic [4:0]             t1_age;
  logic signed [23:0]     t1_lane_d;
  logic signed [23:0]     t1_lane_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= w2_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    t1_mode <= w2_mode;
    t1_entry <= w2_entry;
    t1_slot <= w2_slot;
    t1_to_hh <= w2_to_hh;
    t1_skip <= w2_skip;
    t1_swap <= w2_swap;
    t1_zero <= w2_zero;
    t1_age <= w2_age;
    t1_lane_d <= w2_lane_d;
    t1_lane_x <= w2_lane_x;
  end

  logic                   t2_valid;
  logic [1:0]             t2_mode;
  logic [1:0]             t2_entry;
  logic                   t2_slot;
  logic                   t2_to_hh;
  logic                   t2_skip;
  logic                   t2_swap;
  logic                   t2_zero;
  logic [4:0]             t2_age;
  logic signed [23:0]     t2_lane_d;
  logic signed [23:0]     t2_lane_x;
  logic [23:0]            t2_lane_u;
  logic [23:0]            t2_correction;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    t2_mode <= t1_mode;
    t2_entry <= t1_entry;
    t2_slot <= t1_slot;
    t2_to_hh <= t1_to_hh;
    t2_skip <= t1_skip;
    t2_swap <= t1_swap;
    t2_zero <= t1_zero;
    t2_age <= t1_age;
    t2_lane_d <= t1_lane_d;
    t2_lane_x <= t1_lane_x;
    t2_lane_u <= mult_sum[1][46:23];
    t2_correction <= mult_sum[0][46:23];
  end

  // STAGE F: FINAL PRODUCTS
  logic                   f1_valid;
  logic [1:0]             f1_mode;
  logic [1:0]             f1_entry;
  logic                   f1_slot;
  logic                   f1_to_hh;
  logic                   f1_skip;
  logic                   f1_swap;
  logic                   f1_zero;
  logic [4:0]             f1_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    f1_mode <= t2_mode;
    f1_entry <= t2_entry;
    f1_slot <= t2_slot;
    f1_to_hh <= t2_to_hh;
    f1_skip <= t2_skip;
    f1_swap <= t2_swap;
    f1_zero <= t2_zero;
    f1_age <= t2_age;
  end

  logic                   f2_valid;
  logic [1:0]             f2_mode;
  logic                   f2_slot;
  logic [6:0]             f2_pivot;
  logic                   f2_to_hh;
  logic                   f2_skip;
  logic                   f2_swap;
  logic                   f2_zero;
  logic [4:0]             f2_age;
  logic signed [9:0]      f2_new_exp;
  logic [7:0]             f2_new_xexp;
  logic                   f2_neg;
  logic [6:0]             f2_shift_cr;
  logic [6:0]             f2_shift_sr;
  logic [6:0]             f2_shift_cx;
  logic [6:0]             f2_shift_sx;
  logic [6:0]             f2_shift_diag;
  logic signed [47:0]     f2_prod_d;
  logic signed [47:0]     f2_prod_x;
  logic [47:0]            f2_prod_u;

  always_ff @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    f2_mode <= f1_mode;
    f2_slot <= f1_slot;
    f2_to_hh <= f1_to_hh;
    f2_skip <= f1_skip;
    f2_swap <= f1_swap;
    f2_zero <= f1_zero;
    f2_age <= f1_age;
    f2_new_exp <= out_new_exp[f1_entry];
    f2_new_xexp <= out_new_xexp[f1_entry];
    f2_neg <= out_neg[f1_entry];
    f2_shift_cr <= out_shift_cr[f1_entry];
    f2_shift_sr <= out_shift_sr[f1_entry];
    f2_shift_cx <= out_shift_cx[f1_entry];
    f2_shift_sx <= out_shift_sx[f1_entry];
    f2_shift_diag <= out_shift_diag[f1_entry];
    f2_prod_d <= mult_sum[0][47:0];
    f2_prod_x <= mult_sum[1][47:0];
    f2_prod_u <= mult_sum[2][47:0];
  end

  // MULTIPLIER USES
  // Each use is decoded from the token in its stage, exactly as the token reserved it, so a
  // token that reserved nothing in a cycle never drives a multiplier.
  logic                   use_square_d;       // d^2 on 1, tokens in stage B
  logic                   use_square_x;       // x^2 on 2
  logic                   use_step;           // seed product on 1, stage N
  logic [2:0]             use_seed;           // Y0^2, d Y0 and x Y0 on 1 to 3, stage W
  logic [1:0]             use_newton;         // m24 Q and m24 Y0 on 1 and 2, stage T
  logic [2:0]             use_final;          // d T, x T and u T on 1 to 3, stage F
  logic                   sum_seed;
  logic                   sum_newton;
  logic                   sum_lane;           // the constant of multiplier 2

  // The uses are registered a stage ahead, one copy a multiplier, so the operand selects
  // start at a register with a small load. The same uses one cycle later pick the constant
  // of the sum.
  always_ff @(posedge clk) begin
    if (rst) begin
      use_square_d <= 1'b0;
      use_square_x <= 1'b0;
      use_step <= 1'b0;
      use_seed <= 3'b000;
      use_newton <= 2'b00;
      use_final <= 3'b000;
      sum_seed <= 1'b0;
      sum_newton <= 1'b0;
      sum_lane <= 1'b0;
    end else begin
      use_square_d <= sel_valid && (sel_mode == MODE_GIV || sel_mode == MODE_RCP
                                    || (sel_mode == MODE_PROBE && sel_tag[4]));
      use_square_x <= sel_valid && (sel_mode == MODE_GIV || sel_mode == MODE_RCP);
      use_step <= c_valid && (c_mode != MODE_PROBE);
      use_seed <= {s1_valid && (s1_mode != MODE_PROBE), s1_valid && (s1_mode == MODE_GIV || s1_mode == MODE_RCP),
                   s1_valid && (s1_mode != MODE_PROBE)};
      use_newton <= {2{w1_valid && (w1_mode != MODE_PROBE)}};
      use_final <= {t1_valid && (t1_mode != MODE_PROBE), t1_valid && (t1_mode != MODE_PROBE),
                    t1_valid && (t1_mode == MODE_GIV || t1_mode == MODE_RCP)};
      sum_seed <= use_seed[0];
      sum_newton <= use_newton[0];
      sum_lane <= use_seed[1] || use_newton[1];
    end
  end

  // OPERANDS
  // Unused inputs are zero. The Newton product takes the radicand negated, so its constant
  // gives 3 2^45 - m24 Q with the rounding of the shift by 23.
  always_comb begin
    mult_a[0] = ({25{use_square_d}} & 25'(a_mag_d))
              | ({25{use_step}} & 25'(n_step))
              | ({25{use_seed[0]}} & 25'(s2_seed))
              | ({25{use_newton[0]}} & w2_radicand_neg)
              | ({25{use_final[0]}} & 25'(t2_lane_d));
    mult_b[0] = ({24{use_square_d}} & 24'(a_mag_d))
              | ({24{use_step}} & 24'(n_radicand[16:0]))
              | ({24{use_seed[0]}} & s2_seed)
              | ({24{use_newton[0]}} & w2_square)
              | ({24{use_final[0]}} & t2_correction);
    mult_a[1] = ({25{use_square_x}} & 25'(a_mag_x))
              | ({25{use_seed[1]}} & 25'(s2_norm_d))
              | ({25{use_newton[1]}} & 25'(w2_radicand))
              | ({25{use_final[1]}} & 25'(t2_lane_x));
    mult_b[1] = ({24{use_square_x}} & 24'(a_mag_x))
              | ({24{use_seed[1]}} & s2_seed)
              | ({24{use_newton[1]}} & w2_seed)
              | ({24{use_final[1]}} & t2_correction);
    mult_a[2] = ({25{use_seed[2]}} & 25'(s2_norm_x))
              | ({25{use_final[2]}} & 25'(t2_lane_u))
              | ({25{mac_op_valid}} & 25'(mac_op_a));
    mult_b[2] = ({24{use_seed[2]}} & s2_seed)
              | ({24{use_final[2]}} & t2_correction)
              | ({24{mac_op_valid}} & mac_op_b);
  end

  // Two 25x12 partial products a multiplier, summed with the constant in the next cycle.
  always_ff @(posedge clk_pipe) begin
    for (int unit = 0; unit < 3; unit++) begin
      for (int part = 0; part < 2; part++) begin
        mult_part[unit][part] <= mult_a[unit] * signed'({1'b0, mult_b[unit][part*12 +: 12]});
      end
    end
  end

  localparam logic signed [48:0] ROUND_23 = 49'sd1 <<< 22;
  localparam logic signed [48:0] NEWTON_THREE = (49'sd3 <<< 45) + ROUND_23;

  always_comb begin
    mult_const[0] = sum_newton ? NEWTON_THREE : (sum_seed ? ROUND_23 : 49'sd0);
    mult_const[1] = sum_lane ? ROUND_23 : 49'sd0;
    mult_const[2] = sum_seed ? ROUND_23 : 49'sd0;
    for (int unit = 0; unit < 3; unit++) begin
      mult_sum[unit] = 49'(mult_part[unit][0]) + (49'(mult_part[unit][1]) <<< 12) + mult_const[unit];
    end
  end

  // STAGE R: ROUND AND FOLD THE EXPONENT DIFFERENCE
  logic signed [23:0]     r_coef_r;
  logic signed [23:0]     r_sin_r;
  logic signed [23:0]     r_coef_x;
  logic signed [23:0]     r_sin_x;
  logic signed [23:0]     r_diag;
  logic [7:0]             r_new_exp;
  logic [7:0]             r_new_xexp;
  logic [2:0]             r_op;
  logic signed [23:0]     r_rcp_m;
  logic [7:0]             r_rcp_e;
  logic signed [9:0]      r_rcp_exp;
  logic signed [23:0]     r_raw_d;
  logic signed [23:0]     r_raw_x;
  logic signed [23:0]     r_special;
  logic signed [23:0]     r_raw_abs_x;

  // Skip and swap results and the pivot of a pair are read back from the slot's intake
  // register, which keeps them until the slot's next pair arrives after this one's broadcast.
  assign r_raw_d = pend_diag[f2_slot];
  assign r_raw_x = pend_x[f2_slot];
  assign r_raw_abs_x = r_raw_x[23] ? -r_raw_x : r_raw_x;
  assign r_special = f2_skip ? r_raw_d : (r_raw_abs_x <<< pair_headroom[f2_slot]);
  assign f2_pivot = pend_pivot[f2_slot];



  // A reciprocal takes its mantissa from the sR lane, which it gives a shift of 23.
  logic signed [23:0]     r_lane_sr;

  assign r_lane_sr = round_coef(f2_prod_x, f2_shift_sr);

  always_comb begin
    r_op = OP_ROTATE;
    r_coef_r = round_coef(f2_prod_d, f2_shift_cr);
    r_sin_r = r_lane_sr;
    r_coef_x = round_coef(f2_prod_d, f2_shift_cx);
    r_sin_x = round_coef(f2_prod_x, f2_shift_sx);
    r_diag = round_coef(48'(f2_prod_u), f2_shift_diag);
    r_new_exp = f2_new_exp[7:0];
    r_new_xexp = f2_new_xexp;
    if (f2_skip) begin
      r_op = OP_SKIP;
      r_coef_r = COEF_ONE;
      r_sin_r = 24'sd0;
      r_coef_x = COEF_ONE;
      r_sin_x = 24'sd0;
      r_diag = r_special;
    end else if (f2_swap) begin
      r_coef_r = 24'sd0;
      r_sin_r = f2_neg ? -COEF_ONE : COEF_ONE;
      r_coef_x = 24'sd0;
      r_sin_x = 24'sd0;
      r_diag = r_special;
    end
  end

  assign r_rcp_exp = f2_new_exp;

  always_comb begin
    r_rcp_m = r_lane_sr;
    r_rcp_e = r_rcp_exp[7:0];
    if (f2_zero) begin
      r_rcp_m = MANT_MAX;
      r_rcp_e = 8'd127;
    end else if (r_rcp_exp > 10'sd127) begin
      r_rcp_m = f2_neg ? -MANT_MAX : MANT_MAX;
      r_rcp_e = 8'd127;
    end
  end

  // RESULT ROUTING
  logic                   r_row;
  logic                   r_hh_entry;
  logic                   r_hh_rcp;
  logic                   r_solve_rcp;

  assign r_row = f2_valid && (f2_mode == MODE_GIV);
  assign r_hh_entry = f2_valid && (f2_mode == MODE_HH);
  assign r_hh_rcp = f2_valid && (f2_mode == MODE_RCP) && f2_to_hh;
  assign r_solve_rcp = f2_valid && (f2_mode == MODE_RCP) && !f2_to_hh;

  always_ff @(posedge clk) begin
    if (rst) begin
      rcp_out_valid <= 1'b0;
    end else begin
      rcp_out_valid <= r_solve_rcp;
    end
  end

  logic                   rcp_out_clock;

  srif_clock_gate u_rcp_out_gate (
    .clk         (clk),
    .enable      (r_solve_rcp),
    .test_enable (cg_force),
    .clk_gated   (rcp_out_clock)
  );

  always_ff @(posedge rcp_out_clock) begin
    rcp_out_m <= r_rcp_m;
    rcp_out_e <= r_rcp_e;
  end

  // BROADCAST ORDER
  // A slot holds at most one result, because its next pair only comes after its broadcast.
  logic [1:0]             hold_valid;
  logic [2:0]             hold_op [2];
  logic [119:0]           hold_data [2];
  logic [7:0]             hold_exp [2];
  logic [7:0]             hold_xexp [2];

  logic [1:0]             cand_valid;
  logic [1:0]             cand_fresh;
  logic [1:0]             cand_start;
  logic [2:0]             cand_op [2];
  logic [6:0]             cand_pivot [2];
  logic [119:0]           cand_data [2];
  logic [7:0]             cand_exp [2];
  logic [7:0]             cand_xexp [2];
  logic [7:0]             cand_order [2];
  logic [1:0]             cand_permit;
  logic                   any_full;
  logic [119:0]           r_data;

  assign any_full = |cell_full;
  assign r_data = {r_diag, r_sin_x, r_coef_x, r_sin_r, r_coef_r};

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      cand_valid[slot] = 1'b0;
      cand_fresh[slot] = 1'b0;
      cand_start[slot] = 1'b0;
      cand_op[slot] = OP_START;
      cand_pivot[slot] = 7'd0;
      cand_data[slot] = 120'd0;
      cand_exp[slot] = 8'd0;
      cand_xexp[slot] = 8'd0;
      cand_order[slot] = 8'd0;
      if (start_pending[slot]) begin
        cand_valid[slot] = 1'b1;
        cand_start[slot] = 1'b1;
        cand_pivot[slot] = start_first[slot];
        cand_order[slot] = 8'(start_first[slot]);
      end else if (hold_valid[slot]) begin
        cand_valid[slot] = 1'b1;
        cand_op[slot] = hold_op[slot];
        cand_pivot[slot] = pend_pivot[slot];
        cand_data[slot] = hold_data[slot];
        cand_exp[slot] = hold_exp[slot];
        cand_xexp[slot] = hold_xexp[slot];
        cand_order[slot] = 8'(pend_pivot[slot]) + 8'd1;
      end else if (r_row && (f2_slot == slot[0])) begin
        cand_valid[slot] = 1'b1;
        cand_fresh[slot] = 1'b1;
        cand_op[slot] = r_op;
        cand_pivot[slot] = f2_pivot;
        cand_data[slot] = r_data;
        cand_exp[slot] = r_new_exp;
        cand_xexp[slot] = r_new_xexp;
        cand_order[slot] = 8'(f2_pivot) + 8'd1;
      end
    end
  end

  // The later row's packet for pivot p waits for the earlier row's pivot p + 1.
  // cand_order is p + 1 (f for a start packet) and progress is the earlier row's last pivot plus one.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      cand_permit[slot] = 1'b1;
      if (row_later[slot] && row_active[1 - slot]) begin
        cand_permit[slot] = start_sent[1 - slot] && (progress[1 - slot] > cand_order[slot])
                            && !start_pending[1 - slot];
      end
    end
  end

  logic                   row_send;
  logic                   row_send_slot;
  logic                   hh_send;
  logic                   hh_send_ready;

  always_comb begin
    row_send = 1'b0;
    row_send_slot = 1'b0;
    if (!any_full) begin
      if (cand_valid[0] && cand_permit[0] && !row_later[0]) begin
        row_send = 1'b1;
        row_send_slot = 1'b0;
      end else if (cand_valid[1] && cand_permit[1] && !row_later[1]) begin
        row_send = 1'b1;
        row_send_slot = 1'b1;
      end else if (cand_valid[0] && cand_permit[0]) begin
        row_send = 1'b1;
        row_send_slot = 1'b0;
      end else if (cand_valid[1] && cand_permit[1]) begin
        row_send = 1'b1;
        row_send_slot = 1'b1;
      end
    end
  end

  // Block fold packets never meet row packets, since the sequencer runs one at a time.
  assign hh_send_ready = !any_full && !row_send;

  logic [2:0]             hh_bc_op;
  logic [6:0]             hh_bc_pivot;
  logic [119:0]           hh_bc_data;
  logic [7:0]             hh_bc_exp;
  logic                   hh_bc_request;

  assign hh_send = hh_bc_request && hh_send_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= row_send || hh_send;
    end
  end

  // The packet fields are only read with bc_valid, so they keep no reset.
  logic                   bc_clock;

  srif_clock_gate u_bc_gate (
    .clk         (clk),
    .enable      (row_send || hh_send),
    .test_enable (cg_force),
    .clk_gated   (bc_clock)
  );

  always_ff @(posedge bc_clock) begin
    if (row_send) begin
      bc_op <= cand_op[row_send_slot];
      bc_slot <= row_send_slot;
      bc_pivot <= cand_pivot[row_send_slot];
      bc_data <= cand_data[row_send_slot];
      bc_exp <= cand_exp[row_send_slot];
      bc_xexp <= cand_xexp[row_send_slot];
      bc_xshift <= (cand_op[row_send_slot] == OP_ROTATE) ? pair_headroom[row_send_slot] : 5'd0;
      bc_rshift <= (cand_op[row_send_slot] == OP_ROTATE) ? pair_rheadroom[row_send_slot] : 5'd0;
    end else begin
      bc_op <= hh_bc_op;
      bc_slot <= 1'b0;
      bc_pivot <= hh_bc_pivot;
      bc_data <= hh_bc_data;
      bc_exp <= hh_bc_exp;
      bc_xexp <= 8'd0;
      bc_xshift <= 5'd0;
      bc_rshift <= 5'd0;
    end
  end

  // ROW BOOKKEEPING
  logic [1:0]             send_hit;
  logic [1:0]             send_last;

  always_comb begin
    slot_busy = 2'b00;
    for (int cell_index = 0; cell_index < NUM_CELLS; cell_index++) begin
      slot_busy[0] = slot_busy[0] | cell_slot_busy[2 * cell_index];
      slot_busy[1] = slot_busy[1] | cell_slot_busy[2 * cell_index + 1];
    end
    for (int slot = 0; slot < 2; slot++) begin
      send_hit[slot] = row_send && (row_send_slot == slot[0]);
      send_last[slot] = send_hit[slot] && !cand_start[slot] && (cand_pivot[slot] == LAST_PIVOT);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 2'b00;
      row_later <= 2'b00;
      start_pending <= 2'b00;
      start_sent <= 2'b00;
      row_drain <= 2'b00;
      row_done <= 2'b00;
      hold_valid <= 2'b00;
      for (int slot = 0; slot < 2; slot++) begin
        start_first[slot] <= 7'd0;
        progress[slot] <= 8'd0;
        drain_wait[slot] <= 2'd0;
      end
    end else begin
      row_done <= 2'b00;
      for (int slot = 0; slot < 2; slot++) begin
        if (row_start && (row_slot == slot[0])) begin
          row_active[slot] <= 1'b1;
          row_later[slot] <= row_active[1 - slot] && !send_last[1 - slot];
          start_pending[slot] <= 1'b1;
          start_sent[slot] <= 1'b0;
          start_first[slot] <= row_first;
        end

        if (send_hit[slot]) begin
          if (cand_start[slot]) begin
            start_pending[slot] <= 1'b0;
            start_sent[slot] <= 1'b1;
            progress[slot] <= 8'(start_first[slot]);
          end else begin
            progress[slot] <= 8'(cand_pivot[slot]) + 8'd1;
          end
        end

        if (send_last[slot]) begin
          row_active[slot] <= 1'b0;
          row_later[slot] <= 1'b0;
          row_drain[slot] <= 1'b1;
          drain_wait[slot] <= 2'd3;
        end

        // The other row finished its last pivot, so this one is the earlier row now.
        if (send_last[1 - slot]) begin
          row_later[slot] <= 1'b0;
        end

        if (row_drain[slot] && !send_last[slot]) begin
          if (drain_wait[slot] != 2'd0) begin
            drain_wait[slot] <= drain_wait[slot] - 2'd1;
          end else if (!slot_busy[slot]) begin
            row_drain[slot] <= 1'b0;
            row_done[slot] <= 1'b1;
          end
        end

        if (cand_fresh[slot] && !send_hit[slot]) begin
          hold_valid[slot] <= 1'b1;
        end else if (send_hit[slot] && hold_valid[slot] && !cand_start[slot]) begin
          hold_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // HOLD REGISTERS
  // A fresh result that is not sent goes into its slot's hold register on a gated clock.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_hold
    logic                 hold_clock;
    logic                 entry_skip;
    logic [119:0]         entry_data;
    logic [7:0]           entry_exp;
    logic [7:0]           entry_xexp;

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (cand_fresh[slot] && !send_hit[slot]),
      .test_enable (cg_force),
      .clk_gated   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      entry_skip <= f2_skip;
      entry_data <= r_data;
      entry_exp <= r_new_exp;
      entry_xexp <= r_new_xexp;
    end

    assign hold_op[slot] = entry_skip ? OP_SKIP : OP_ROTATE;
    assign hold_data[slot] = entry_data;
    assign hold_exp[slot] = entry_exp;
    assign hold_xexp[slot] = entry_xexp;
  end

  // PAIR AND RECIPROCAL INTAKE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 2'b00;
      pend_waited <= 2'b00;
      rcp_pend_valid <= 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        pend_age[slot] <= 5'd0;
        pair_headroom[slot] <= 5'd0;
        pair_rheadroom[slot] <= 5'd0;
      end
    end else begin
      rcp_pend_valid <= rcp_valid || (rcp_pend_valid && !take_rcp);
      for (int slot = 0; slot < 2; slot++) begin
        if (arrive[slot]) begin
          pend_valid[slot] <= 1'b1;
          pend_waited[slot] <= 1'b0;
          pend_age[slot] <= 5'd1;
        end else if (pick[slot]) begin
          pair_headroom[slot] <= headroom_in_range(size_headroom[slot], pend_x_exp[slot]);
          pair_rheadroom[slot] <= headroom_in_range(factor_read, pend_diag_exp[slot]);
          pend_valid[slot] <= 1'b0;
          pend_waited[slot] <= 1'b0;
        end else if (pend_ready[slot]) begin
          pend_waited[slot] <= 1'b1;
          pend_age[slot] <= pend_age[slot] + 5'd1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_pend
    logic                 pend_clock;
    logic [6:0]           entry_pivot;
    logic signed [23:0]   entry_diag;
    logic [7:0]           entry_diag_exp;
    logic signed [23:0]   entry_x;
    logic [7:0]           entry_x_exp;

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive[slot]),
      .test_enable (cg_force),
      .clk_gated   (pend_clock)
    );

    always_ff @(posedge pend_clock) begin
      entry_pivot <= arrive_pivot[slot];
      entry_diag <= read24(arrive_diag[slot]);
      entry_diag_exp <= arrive_diag_exp[slot];
      entry_x <= read24(arrive_x[slot]);
      entry_x_exp <= arrive_x_exp[slot];
    end

    assign pend_pivot[slot] = entry_pivot;
    assign pend_diag[slot] = entry_diag;
    assign pend_diag_exp[slot] = entry_diag_exp;
    assign pend_x[slot] = entry_x;
    assign pend_x_exp[slot] = entry_x_exp;
  end

  logic                   rcp_pend_clock;

  srif_clock_gate u_rcp_pend_gate (
    .clk         (clk),
    .enable      (rcp_valid && !(rcp_pend_valid && !take_rcp)),
    .test_enable (cg_force),
    .clk_gated   (rcp_pend_clock)
  );

  always_ff @(posedge rcp_pend_clock) begin
    rcp_pend_m <= read24(rcp_m);
    rcp_pend_e <= rcp_e;
  end

  // BLOCK FOLD SEQUENCER
  typedef enum logic [5:0] {
    HH_IDLE,
    HH_PAIR_WAIT,
    HH_READ,
    HH_READ_WAIT,
    HH_CHECK,
    HH_SETTLE,
    HH_FETCH,
    HH_FETCH_WAIT,
    HH_RANK,
    HH_RANK_LAST,
    HH_EXCHANGE,
    HH_SQUARES,
    HH_SQUARES_WAIT,
    HH_NORM,
    HH_BIG,
    HH_PASSES,
    HH_ROOT,
    HH_DENOM,
    HH_ROOT_WAIT,
    HH_INJECT,
    HH_SIGMA,
    HH_G0,
    HH_RCP_WAIT,
    HH_UPDATES,
    HH_UPDATES_WAIT,
    HH_VECTOR,
    HH_MEASURE,
    HH_MEASURE_WAIT,
    HH_STEP,
    HH_UPDATE,
    HH_DONE,
    HH_DONE_DRAIN
  } hh_state_t;

  hh_state_t              hh_state;
  logic                   hh_have_pair;
  logic [5:0]             hh_column;
  logic [2:0]             hh_slot;
  logic [6:0]             hh_pivot;
  logic [1:0]             hh_word_sent;
  logic [1:0]             hh_word_seen;
  logic                   hh_nonzero;         // a block entry of the column is not zero
  logic [4:0]             hh_count;
  logic [4:0]             hh_result_count;
  logic [2:0]             hh_wait;
  logic [1:0]             hh_denom_step;      // root awaited, sum due, reciprocal due, sent
  logic                   hh_rcp_back;        // the reciprocal has returned

  // The data registers below have no reset, since each is written before it is read.
  logic signed [23:0]     hh_entry [15];      // b_i, then u_i, then the shift field of row i
  logic [7:0]             hh_row_exp [15];    // e_i, kept for the whole fold
  logic signed [23:0]     hh_diag_in;
  logic [7:0]             hh_exp_d;
  logic [7:0]             hh_rest_top;        // e_rest
  logic [51:0]            hh_sum;
  logic signed [9:0]      hh_rest_exp;
  logic signed [23:0]     hh_coef [16];
  logic signed [23:0]     hh_new_diag;
  logic signed [9:0]      hh_new_exp;
  logic signed [23:0]     hh_g0;              // the root at e_m until the denominator is formed
  logic signed [23:0]     hh_m_inv;           // abs(d) at e_m, then the denominator, then m_inv
  logic signed [9:0]      hh_e_inv;           // e_m until the reciprocal returns
  logic [4:0]             hh_max_width;       // W
  logic [5:0]             hh_length;          // largest L_i of one row over the cells
  logic                   hh_cut;

  // ITEMS OF THE PIVOT COLUMN
  // Item 0 is d and item i + 1 is block row i. One select serves every pass.
  logic signed [23:0]     item_values [16];
  logic [7:0]             item_exps [16];
  logic signed [23:0]     hh_item;
  logic [7:0]             hh_item_exp;
  logic [22:0]            hh_item_mag;
  logic [4:0]             hh_item_width;      // W_i, bit length of abs(b_i)

  always_comb begin
    item_values[0] = hh_diag_in;
    item_exps[0] = hh_exp_d;
    for (int entry = 0; entry < 15; entry++) begin
      item_values[1 + entry] = hh_entry[entry];
      item_exps[1 + entry] = hh_row_exp[entry];
    end
  end

  assign hh_item = item_values[hh_count[3:0]];
  assign hh_item_exp = item_exps[hh_count[3:0]];
  assign hh_item_mag = hh_item[23] ? 23'(-hh_item) : hh_item[22:0];
  assign hh_item_width = bit_length23(hh_item_mag);

  // PIVOT SEARCH
  // Candidates go through stage A of the pipeline as probes, which normalizes them, and
  // are ranked one a cycle as they leave it. A later candidate wins only with a higher
  // rank, so d wins a tie, then the lowest row.
  logic                   rank2_live;
  logic [31:0]            rank2_key;          // normalized exponent, then normalized magnitude
  logic                   rank2_wins;
  logic                   best_valid;
  logic [3:0]             best_index;         // item of the winner
  logic [31:0]            best_key;
  logic [3:0]             best_next;

  assign rank2_live = a_valid && (a_mode == MODE_PROBE) && !a_tag[4] && a_mag_x[22];
  assign rank2_key = {~a_norm_exp_x[9], a_norm_exp_x[8:0], a_mag_x[21:0]};
  assign best_next = rank2_wins ? a_tag[3:0] : best_index;

  always_comb begin
    rank2_wins = 1'b0;
    if (rank2_live) begin
      if (!best_valid || rank2_key > best_key) begin
        rank2_wins = 1'b1;
      end
    end
  end

  // The live rows after the exchange are the candidates other than the winner, so the
  // largest and second largest exponent of the candidates give e_rest.
  logic                   top_valid;
  logic [3:0]             top_index;
  logic [7:0]             top_exp;
  logic                   next_valid;
  logic [7:0]             next_exp;

  // MULTIPLY-ACCUMULATE UNIT
  // Squares and update-vector products, and abs(d) 2^22 for the denominator. The operands
  // are registered first, because they come through the item select, and multiplier 3
  // takes them from there. Its sum is shifted right by s - 1 in the next stage, and
  // mac_rounded is the rounded halving of that. A shift of 0 doubles the product instead,
  // so that the halving gives it back.
  logic [3:0]             mac_in_row;
  logic [5:0]             mac_in_shift;
  logic signed [23:0]     mac_a;
  logic [23:0]            mac_b;
  logic [3:0]             mac_op_row;
  logic [5:0]             mac_op_shift;
  logic                   mac_mid_valid;
  logic [3:0]             mac_mid_row;
  logic [5:0]             mac_mid_less;       // s - 1
  logic                   mac_mid_double;     // s = 0
  logic                   mac_fits;
  logic                   squares_step;
  logic signed [47:0]     mac_product;
  logic                   mac_out_valid;
  logic [3:0]             mac_out_row;
  logic signed [47:0]     mac_out;
  logic signed [46:0]     mac_rounded;
  logic                   mac_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_op_valid <= 1'b0;
      mac_mid_valid <= 1'b0;
      mac_out_valid <= 1'b0;
    end else begin
      mac_op_valid <= mac_in_valid;
      mac_mid_valid <= mac_op_valid;
      mac_out_valid <= mac_mid_valid;
    end
  end

  // The product comes from multiplier 3, which an operation reserves one cycle ahead.
  assign mac_fits = !mult_taken[25];
  assign mac_product = mult_sum[2][47:0];

  always_ff @(posedge clk) begin
    mac_op_row <= mac_in_row;
    mac_op_a <= mac_a;
    mac_op_b <= mac_b;
    mac_op_shift <= mac_in_shift;
    mac_mid_row <= mac_op_row;
    mac_out_row <= mac_mid_row;
    mac_mid_less <= mac_op_shift - 6'd1;
    mac_mid_double <= (mac_op_shift == 6'd0);
    mac_out <= mac_mid_double ? (mac_product <<< 1) : (mac_product >>> mac_mid_less);
  end

  assign mac_rounded = 47'((mac_out + 48'sd1) >>> 1);
  assign mac_busy = mac_op_valid || mac_mid_valid || mac_out_valid;

  // ROW EXPONENT STEP
  // One row a cycle: the largest L_i over the cells is registered, and the row's step is
  // taken in the next cycle, when the item select is at that row. L_i is at most 63, so
  // L_i - 42 never reaches the upper limit of 43.
  logic [5:0]             cell_length [NUM_CELLS];
  logic [5:0]             step_max;
  logic signed [6:0]      step_measured;
  logic signed [9:0]      step_sum;
  logic                   step_cut;
  logic signed [9:0]      step_exp;
  logic [5:0]             step_field;

  always_comb begin
    step_max = 6'd0;
    for (int cell_index = 0; cell_index < NUM_CELLS; cell_index++) begin
      cell_length[cell_index] = 6'd0;
      for (int entry = 0; entry < 15; entry++) begin
        if (hh_count[3:0] == 4'(entry)) begin
          cell_length[cell_index] = ms_length[cell_index*90 + entry*6 +: 6];
        end
      end
      if (cell_length[cell_index] > step_max) begin
        step_max = cell_length[cell_index];
      end
    end
  end

  always_comb begin
    if (hh_length == 6'd0) begin
      step_measured = 7'sd0;
    end else if (hh_length < 6'd22) begin
      step_measured = -7'sd20;
    end else begin
      step_measured = 7'(hh_length) - 7'sd42;
    end
  end

  assign step_sum = 10'(signed'(hh_item_exp)) + 10'(step_measured);
  assign step_cut = (step_sum > 10'sd127) || (step_sum < -10'sd128);
  assign step_exp = sat_exp(12'(step_sum));
  assign step_field = 6'(step_exp - 10'(signed'(hh_item_exp)) + 10'sd20);

  // SEQUENCER DATAPATH
  logic signed [9:0]      hh_exp_d_wide;
  logic [5:0]             hh_sum_length;
  logic [4:0]             hh_rest_shift;
  logic signed [9:0]      hh_big_next;
  logic signed [9:0]      hh_floor_next;
  logic signed [23:0]     hh_sigma_shifted;
  logic [6:0]             hh_gap;
  logic [5:0]             hh_gap_amount;
  logic [6:0]             hh_g_shift;
  logic signed [9:0]      hh_square_gap;
  logic [5:0]             hh_square_shift;
  logic [6:0]             hh_denom_shift;
  logic [4:0]             hh_shape_step;

  assign hh_exp_d_wide = 10'(signed'(hh_exp_d));
  assign hh_sum_length = bit_length52(hh_sum);
  assign hh_rest_shift = (hh_sum_length >= 6'd46) ? 5'd0 : 5'((6'd46 - hh_sum_length) >> 1);
  assign hh_gap = clamp_shift(12'(hh_new_exp - hh_exp_d_wide));
  assign hh_gap_amount = hh_gap[6] ? 6'd0 : hh_gap[5:0];
  assign hh_sigma_shifted = 24'(rnd_shift(64'sd1048576, hh_gap_amount));
  assign hh_g_shift = clamp_shift(12'sd44 - 12'(hh_max_width) - 12'(hh_new_exp) - 12'(hh_e_inv));

  // hh_big holds the normalized exponent of d until the larger one is taken.
  assign hh_big_next = hh_live ? max10(hh_big, hh_rest_exp) : hh_big;
  assign hh_floor_next = hh_live ? max10(hh_exp_d_wide, 10'(signed'(hh_rest_top))) : hh_exp_d_wide;

  // Alignment shifts of the squares of d and of the rows, at most one of them nonzero
  logic [5:0]             hh_align_diag;
  logic [5:0]             hh_align_rest;

  assign hh_align_diag = 6'(clamp_shift((12'(hh_big_next) - 12'(hh_big)) <<< 1));
  assign hh_align_rest = 6'(clamp_shift((12'(hh_big_next) - 12'(hh_rest_exp)) <<< 1));

  // Squares of rows below e_rest are rounded to it. Rows without an entry give zero.
  assign hh_square_gap = 10'(signed'(hh_rest_top)) - 10'(signed'(hh_item_exp));
  assign hh_square_shift = (hh_square_gap >= 10'sd32) ? 6'd63
                         : (hh_square_gap > 10'sd0) ? {hh_square_gap[4:0], 1'b0} : 6'd0;

  // abs(d) 2^22 shifted by e_m - e_d + 22 gives abs(d) at e_m, also where e_m is below e_d.
  // The shift is at least 1, because e_m is at least e_d - z_d + 1.
  assign hh_denom_shift = clamp_shift(12'(hh_e_inv) - 12'(hh_exp_d_wide) + 12'sd22);

  // W - W_i for a row with an entry
  assign hh_shape_step = (hh_item_width == 5'd0) ? 5'd0 : hh_max_width - hh_item_width;

  // Vector as broadcast: c0, c_0..c_14, g0, u_0..u_14, g_shift, 0, 0. The u entries
  // overwrite the block entries they were formed from.
  logic signed [23:0]     hh_vector [40];
  logic [119:0]           hh_shape;
  logic [89:0]            hh_shift_field;

  always_comb begin
    for (int entry = 0; entry < 40; entry++) begin
      hh_vector[entry] = 24'sd0;
    end
    for (int entry = 0; entry < 16; entry++) begin
      hh_vector[entry] = hh_coef[entry];
    end
    hh_vector[16] = hh_g0;
    for (int entry = 0; entry < 15; entry++) begin
      hh_vector[17 + entry] = hh_entry[entry];
    end
    hh_vector[32] = hh_g_shift[6] ? 24'sd0 : 24'(hh_g_shift[5:0]);
  end

  // Packet 7: W - W_i of every row, shifted in during the update products, the exchanged
  // row and its flag. The squares registers are free by then and hold the row fields.
  always_comb begin
    hh_shape = 120'd0;
    hh_shape[74:0] = {hh_rest[22:0], hh_sum};
    if (best_index != 4'd0) begin
      hh_shape[78:75] = best_index - 4'd1;
      hh_shape[79] = 1'b1;
    end
    hh_shape[84:80] = hh_rshift;
  end

  always_comb begin
    for (int entry = 0; entry < 15; entry++) begin
      hh_shift_field[entry*6 +: 6] = hh_entry[entry][5:0];
    end
  end

  always_comb begin
    hh_bc_request = 1'b0;
    hh_bc_op = OP_START;
    hh_bc_pivot = hh_pivot;
    hh_bc_data = 120'd0;
    hh_bc_exp = 8'd0;
    case (hh_state)
      HH_FETCH: begin
        hh_bc_request = 1'b1;
      end
      HH_VECTOR: begin
        hh_bc_request = 1'b1;
        hh_bc_op = OP_HH_VECTOR;
        hh_bc_pivot = 7'(hh_count[2:0]);
        if (hh_count[2:0] == 3'd7) begin
          hh_bc_data = hh_shape;
        end else begin
          for (int lane = 0; lane < 5; lane++) begin
            hh_bc_data[lane*24 +: 24] = hh_vector[int'(hh_count[2:0]) * 5 + lane];
          end
        end
      end
      // Each cell lowers its measure valid when it takes the update of the pivot before,
      // so the next measure waits until every one is low.
      HH_MEASURE: begin
        hh_bc_request = !(|ms_valid);
        hh_bc_op = OP_HH_MEASURE;
        hh_bc_exp = hh_new_exp[7:0];
      end
      HH_UPDATE: begin
        hh_bc_request = 1'b1;
        hh_bc_op = OP_HH_UPDATE;
        hh_bc_data[119:96] = hh_new_diag;
        hh_bc_data[89:0] = hh_shift_field;
        hh_bc_exp = hh_new_exp[7:0];
      end
      HH_DONE: begin
        hh_bc_request = 1'b1;
        hh_bc_op = OP_HH_DONE;
        hh_bc_pivot = 7'd0;
      end
      default: begin
        hh_bc_request = 1'b0;
      end
    endcase
  end

  always_comb begin
    mac_in_valid = 1'b0;
    mac_in_row = hh_count[3:0] - 4'd1;
    mac_in_shift = 6'd0;
    mac_a = 24'sd0;
    mac_b = 24'd0;
    case (hh_state)
      HH_SQUARES: begin
        mac_in_valid = squares_step;
        mac_in_shift = hh_square_shift;
        mac_a = 24'(hh_item_mag);
        mac_b = 24'(hh_item_mag);
      end
      HH_DENOM: begin
        mac_in_valid = mac_fits;
        mac_in_shift = hh_denom_shift[6] ? 6'd1 : hh_denom_shift[5:0];
        mac_a = 24'(hh_item_mag);
        mac_b = 24'h400000;
      end
      HH_UPDATES: begin
        mac_in_valid = mac_fits;
        mac_in_shift = 6'(hh_item_width);
        mac_a = hh_item;
        mac_b = hh_m_inv;
      end
      default: begin
        mac_in_valid = 1'b0;
      end
    endcase
  end

  // Probes for the pivot search and for the square of d (tag 16) go first. Then the root
  // pass (floor at -128) and one coefficient pass per item, each with d in lane d and the
  // item in lane x at its own exponent. The reciprocal of the denominator takes the first
  // free slot once the root has come back.
  logic                   hh_rcp_slot;

  assign hh_rcp_slot = (hh_denom_step == 2'd2);

  always_comb begin
    inj_want = 1'b0;
    inj_mode = MODE_HH;
    inj_tag = hh_count;
    inj_lane_d = hh_diag_in;
    inj_exp_d = hh_exp_d;
    inj_lane_x = hh_item;
    inj_exp_x = hh_item_exp;
    if (hh_state == HH_RANK) begin
      inj_want = 1'b1;
      inj_mode = MODE_PROBE;
    end else if (hh_state == HH_SQUARES) begin
      inj_want = (hh_count == 5'd1) && mac_fits;
      inj_mode = MODE_PROBE;
      inj_tag = 5'd16;
    end else if (hh_rcp_slot && (hh_state == HH_INJECT || hh_state == HH_SIGMA || hh_state == HH_G0
                                 || hh_state == HH_RCP_WAIT)) begin
      inj_want = 1'b1;
      inj_mode = MODE_RCP;
      inj_lane_d = hh_m_inv;
      inj_exp_d = hh_e_inv[7:0];
      inj_lane_x = 24'sh400000;
    end else if (hh_state == HH_ROOT || (hh_state == HH_INJECT && hh_count != 5'd16)) begin
      inj_want = 1'b1;
    end
  end

  // The squares pass steps when multiplier 3 is free for the row's square and, with the
  // first row, multiplier 1 for the square probe of d.
  assign squares_step = mac_fits && ((hh_count != 5'd1) || inj_valid);

  // WRITE PORTS OF THE ROW REGISTERS
  // The exchange and the row step write the row of the item select, the update products
  // the row that went through the multiplier with them.
  logic                   entry_write;
  logic [3:0]             entry_row;
  logic signed [23:0]     entry_data;
  logic                   exp_write;
  logic [7:0]             exp_data;

  always_comb begin
    entry_write = 1'b0;
    entry_row = hh_count[3:0] - 4'd1;
    entry_data = hh_diag_in;
    exp_write = 1'b0;
    exp_data = hh_exp_d;
    case (hh_state)
      HH_EXCHANGE: begin
        entry_write = (hh_count != 5'd0);
        exp_write = (hh_count != 5'd0);
      end
      HH_UPDATES, HH_UPDATES_WAIT: begin
        entry_write = mac_out_valid;
        entry_row = mac_out_row;
        entry_data = sat24(64'(mac_rounded));
      end
      HH_STEP: begin
        entry_write = (hh_count != 5'd0);
        entry_data = 24'(step_field);
        exp_write = (hh_count != 5'd0);
        exp_data = step_exp[7:0];
      end
      default: begin
        entry_write = 1'b0;
      end
    endcase
  end

  // The block exponent loads every row exponent at column 0. From then on the rows keep
  // their own, and the exponent bits of the S1 words are stale.
  logic                   word_in;
  logic                   exp_load;

  assign word_in = (hh_state == HH_READ_WAIT) && bd_stg_rvalid;
  assign exp_load = word_in && (hh_word_seen == 2'd0) && (hh_column == 6'd0);

  for (genvar entry = 0; entry < 15; entry++) begin : gen_row
    logic                 entry_clock;
    logic                 exp_clock;

    srif_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((word_in && int'(hh_word_seen) == entry / 5) || (entry_write && entry_row == 4'(entry))),
      .test_enable (cg_force),
      .clk_gated   (entry_clock)
    );

    srif_clock_gate u_exp_gate (
      .clk         (clk),
      .enable      (exp_load || (exp_write && entry_row == 4'(entry))),
      .test_enable (cg_force),
      .clk_gated   (exp_clock)
    );

    logic signed [23:0]   entry_value;
    logic [7:0]           entry_exp;

    always_ff @(posedge entry_clock) begin
      entry_value <= word_in ? read24(bd_stg_rdata[(entry % 5)*24 +: 24]) : entry_data;
    end

    always_ff @(posedge exp_clock) begin
      entry_exp <= word_in ? bd_stg_rdata[127:120] : exp_data;
    end

    assign hh_entry[entry] = entry_value;
    assign hh_row_exp[entry] = entry_exp;
  end

  // SEQUENCER DATA
  logic                   diag_probe;

  assign diag_probe = b2_valid && (b2_mode == MODE_PROBE) && b2_probe_d;

  always_ff @(posedge clk) begin
    // Pivot search
    if (rank2_wins) begin
      best_valid <= 1'b1;
      best_index <= a_tag[3:0];
    end
    if (rank2_live) begin
      if (!top_valid) begin
        top_valid <= 1'b1;
        top_index <= a_tag[3:0];
        top_exp <= a_exp_x[7:0];
      end else if (a_exp_x > 10'(signed'(top_exp))) begin
        next_valid <= 1'b1;
        next_exp <= top_exp;
        top_index <= a_tag[3:0];
        top_exp <= a_exp_x[7:0];
      end else if (!next_valid || a_exp_x > 10'(signed'(next_exp))) begin
        next_valid <= 1'b1;
        next_exp <= a_exp_x[7:0];
      end
    end

    // Normalized exponent of d, from its probe
    if (diag_probe) begin
      hh_big <= b2_norm_exp_d;
    end

    case (hh_state)
      HH_CHECK: begin
        best_valid <= 1'b0;
        best_index <= 4'd0;
        top_valid <= 1'b0;
        next_valid <= 1'b0;
        next_exp <= 8'd0;
      end

      HH_EXCHANGE: begin
        if (best_index == top_index) begin
          hh_live <= next_valid;
          hh_rest_top <= next_exp;
        end else begin
          hh_live <= 1'b1;
          hh_rest_top <= top_exp;
        end
        hh_max_width <= 5'd0;
      end

      HH_SQUARES: begin
        if (hh_item_width > hh_max_width) begin
          hh_max_width <= hh_item_width;
        end
      end

      HH_BIG: begin
        hh_big <= hh_big_next;
        hh_floor <= -10'sd128;
        hh_align_side <= (hh_align_rest != 6'd0);
        hh_align <= (hh_align_rest != 6'd0) ? hh_align_rest : hh_align_diag;
      end

      // The root pass needs the floor at -128 in stage N. The real floor is set in the cycle
      // that pass is in stage N, because no other pass is in the pipeline then.
      HH_ROOT_WAIT: begin
        if (n_valid && n_mode == MODE_HH) begin
          hh_floor <= hh_floor_next;
        end
      end

      HH_STEP: begin
        hh_length <= step_max;
      end

      default: begin
      end
    endcase
  end

  // GATED SEQUENCER REGISTERS
  // The pivot entry d, taken from the pivot pair and then from row t at the exchange
  logic                   diag_in_clock;
  logic                   diag_in_pair;

  assign diag_in_pair = (hh_state == HH_PAIR_WAIT || hh_state == HH_FETCH_WAIT) && hh_pair_valid;

  srif_clock_gate u_diag_in_gate (
    .clk         (clk),
    .enable      (diag_in_pair || hh_state == HH_EXCHANGE),
    .test_enable (cg_force),
    .clk_gated   (diag_in_clock)
  );

  always_ff @(posedge diag_in_clock) begin
    if (hh_state == HH_EXCHANGE) begin
      hh_diag_in <= hh_item;
      hh_exp_d <= hh_item_exp;
    end else begin
      hh_diag_in <= read24(hh_pair_diag) <<< hh_pair_shift;
      hh_exp_d <= hh_pair_exp - 8'(hh_pair_shift);
      hh_rshift <= hh_pair_shift;
    end
  end

  // Squares: the sum of the rows, then its shift in of the row fields for packet 7
  logic                   sum_clock;
  logic                   sum_square;
  logic                   sum_shift;

  assign sum_square = mac_out_valid && (hh_state == HH_SQUARES || hh_state == HH_SQUARES_WAIT);
  assign sum_shift = (hh_state == HH_UPDATES) && mac_fits;

  srif_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (hh_state == HH_EXCHANGE || sum_square || sum_shift),
    .test_enable (cg_force),
    .clk_gated   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (hh_state == HH_EXCHANGE) begin
      hh_sum <= 52'd0;
    end else if (sum_shift) begin
      hh_sum <= {hh_rest[4:0], hh_sum[51:5]};
    end else begin
      hh_sum <= hh_sum + 52'(mac_rounded);
    end
  end

  // Only the low bits of hh_rest take the row fields, so its two parts have their own gates.
  logic                   rest_clock;
  logic                   rest_low_clock;
  logic [51:0]            rest_norm;
  logic [51:23]           rest_high;
  logic [22:0]            rest_low;

  assign rest_norm = hh_sum << (2 * hh_rest_shift);

  srif_clock_gate u_rest_gate (
    .clk         (clk),
    .enable      (hh_state == HH_NORM),
    .test_enable (cg_force),
    .clk_gated   (rest_clock)
  );

  srif_clock_gate u_rest_low_gate (
    .clk         (clk),
    .enable      (hh_state == HH_NORM || sum_shift),
    .test_enable (cg_force),
    .clk_gated   (rest_low_clock)
  );

  always_ff @(posedge rest_clock) begin
    rest_high <= rest_norm[51:23];
    hh_rest_exp <= 10'(signed'(hh_rest_top)) - 10'(hh_rest_shift);
  end

  always_ff @(posedge rest_low_clock) begin
    if (sum_shift) begin
      rest_low <= {hh_shape_step, rest_low[22:5]};
    end else begin
      rest_low <= rest_norm[22:0];
    end
  end

  assign hh_rest = {rest_high, rest_low};

  // Square of d from its probe
  logic                   square_clock;

  srif_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (diag_probe),
    .test_enable (cg_force),
    .clk_gated   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    hh_diag_square <= b2_small[45:0];
  end

  // Results of the root pass (first) and of the coefficient passes of items 0 to 15
  for (genvar entry = 0; entry < 16; entry++) begin : gen_coef
    logic                 coef_clock;
    logic signed [23:0]   coef_value;

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_hh_entry && hh_result_count != 5'd0 && hh_result_count[3:0] - 4'd1 == 4'(entry)),
      .test_enable (cg_force),
      .clk_gated   (coef_clock)
    );

    always_ff @(posedge coef_clock) begin
      coef_value <= r_sin_r;
    end

    assign hh_coef[entry] = coef_value;
  end

  logic                   new_diag_clock;

  srif_clock_gate u_new_diag_gate (
    .clk         (clk),
    .enable      (r_hh_entry && hh_result_count == 5'd1),
    .test_enable (cg_force),
    .clk_gated   (new_diag_clock)
  );

  always_ff @(posedge new_diag_clock) begin
    hh_new_diag <= r_diag;
    hh_new_exp <= f2_new_exp;
  end

  // g0: the root at e_m, then sigma, then g0 itself
  logic                   g0_clock;
  logic                   g0_root;

  assign g0_root = r_hh_entry && (hh_result_count == 5'd0);

  srif_clock_gate u_g0_gate (
    .clk         (clk),
    .enable      (g0_root || hh_state == HH_SIGMA || hh_state == HH_G0),
    .test_enable (cg_force),
    .clk_gated   (g0_clock)
  );

  always_ff @(posedge g0_clock) begin
    if (hh_state == HH_SIGMA) begin
      hh_g0 <= hh_sigma_shifted;
    end else if (hh_state == HH_G0) begin
      if (hh_diag_in[23]) begin
        hh_g0 <= sat24_sum(25'(hh_coef[0]) - 25'(hh_g0));
      end else begin
        hh_g0 <= sat24_sum(25'(hh_coef[0]) + 25'(hh_g0));
      end
    end else begin
      hh_g0 <= r_diag;
    end
  end

  // Denominator: abs(d) at e_m comes from the multiplier long before the root, g0 is added
  // once the root is in, and the reciprocal replaces it.
  logic                   m_inv_clock;
  logic                   m_inv_abs;

  assign m_inv_abs = mac_out_valid && (hh_state == HH_INJECT);

  srif_clock_gate u_m_inv_gate (
    .clk         (clk),
    .enable      (m_inv_abs || hh_denom_step == 2'd1 || r_hh_rcp),
    .test_enable (cg_force),
    .clk_gated   (m_inv_clock)
  );

  always_ff @(posedge m_inv_clock) begin
    if (r_hh_rcp) begin
      hh_m_inv <= r_rcp_m;
    end else if (hh_denom_step == 2'd1) begin
      hh_m_inv <= sat24_sum(25'(hh_g0) + 25'(hh_m_inv));
    end else begin
      hh_m_inv <= 24'(mac_rounded);
    end
  end

  // e_m = E + 1 - k from the root pass in stage N, then the reciprocal's exponent
  logic                   e_inv_clock;
  logic                   e_inv_root;

  assign e_inv_root = (hh_state == HH_ROOT_WAIT) && n_valid && (n_mode == MODE_HH);

  srif_clock_gate u_e_inv_gate (
    .clk         (clk),
    .enable      (e_inv_root || r_hh_rcp),
    .test_enable (cg_force),
    .clk_gated   (e_inv_clock)
  );

  always_ff @(posedge e_inv_clock) begin
    if (r_hh_rcp) begin
      hh_e_inv <= 10'(signed'(r_rcp_e));
    end else begin
      hh_e_inv <= sat_exp(12'(n_norm_exp));
    end
  end

  // Key of the best candidate so far
  logic                   best_clock;

  srif_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (rank2_wins),
    .test_enable (cg_force),
    .clk_gated   (best_clock)
  );

  always_ff @(posedge best_clock) begin
    best_key <= rank2_key;
  end

  // SEQUENCER CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      hh_state <= HH_IDLE;
      hh_have_pair <= 1'b0;
      blk_active <= 1'b0;
      blk_done <= 1'b0;
      blk_cut <= 1'b0;
      bd_stg_req <= 1'b0;
      bd_stg_addr <= 8'd0;
      hh_column <= 6'd0;
      hh_slot <= 3'd0;
      hh_pivot <= 7'd0;
      hh_word_sent <= 2'd0;
      hh_word_seen <= 2'd0;
      hh_nonzero <= 1'b0;
      hh_count <= 5'd0;
      hh_result_count <= 5'd0;
      hh_wait <= 3'd0;
      hh_denom_step <= 2'd0;
      hh_rcp_back <= 1'b0;
      hh_cut <= 1'b0;
    end else begin
      blk_done <= 1'b0;
      blk_cut <= 1'b0;

      if (r_hh_entry) begin
        hh_result_count <= hh_result_count + 5'd1;
      end

      // The root is the first result. The denominator is formed in the next cycle, and its
      // reciprocal goes into the next free injection slot.
      if (hh_denom_step == 2'd0 && r_hh_entry && hh_result_count == 5'd0) begin
        hh_denom_step <= 2'd1;
      end else if (hh_denom_step == 2'd1) begin
        hh_denom_step <= 2'd2;
      end else if (hh_denom_step == 2'd2 && inj_valid && inj_mode == MODE_RCP) begin
        hh_denom_step <= 2'd3;
      end

      // Passes now enter two every six cycles, so the reciprocal can return while the last
      // coefficient passes are still being injected.
      if (r_hh_rcp) begin
        hh_rcp_back <= 1'b1;
      end

      case (hh_state)
        HH_IDLE: begin
          if (blk_start) begin
            blk_active <= 1'b1;
            hh_slot <= blk_slot;
            hh_column <= 6'd0;
            hh_have_pair <= 1'b0;
            hh_state <= HH_READ;
          end
        end

        HH_PAIR_WAIT: begin
          if (hh_pair_valid) begin
            hh_have_pair <= 1'b1;
            hh_state <= HH_READ;
          end
        end

        HH_READ: begin
          hh_pivot <= (hh_column < 6'd30) ? 7'(7'd15 * 7'(hh_slot) + 7'(hh_column)) : 7'(7'd45 + 7'(hh_column));
          hh_word_sent <= 2'd0;
          hh_word_seen <= 2'd0;
          hh_nonzero <= 1'b0;
          bd_stg_req <= 1'b1;
          bd_stg_addr <= 8'd126 + 8'd3 * 8'(hh_column);
          hh_state <= HH_READ_WAIT;
        end

        HH_READ_WAIT: begin
          if (bd_stg_req && bd_stg_gnt) begin
            if (hh_word_sent == 2'd2) begin
              bd_stg_req <= 1'b0;
            end
            hh_word_sent <= hh_word_sent + 2'd1;
            bd_stg_addr <= bd_stg_addr + 8'd1;
          end
          if (bd_stg_rvalid) begin
            if (bd_stg_rdata[119:0] != 120'd0) begin
              hh_nonzero <= 1'b1;
            end
            hh_word_seen <= hh_word_seen + 2'd1;
            if (hh_word_seen == 2'd2) begin
              hh_state <= HH_CHECK;
            end
          end
        end

        // A zero block column is skipped, before any exchange, and the next column starts
        // with a start packet once every cell has finished, because its block entries may
        // still be updating.
        HH_CHECK: begin
          hh_count <= 5'd0;
          if (!hh_nonzero) begin
            hh_have_pair <= 1'b0;
            if (hh_column == 6'd38) begin
              hh_state <= HH_DONE;
            end else begin
              hh_column <= hh_column + 6'd1;
              hh_wait <= 3'd4;
              hh_state <= HH_SETTLE;
            end
          end else if (hh_have_pair) begin
            hh_state <= HH_RANK;
          end else begin
            hh_state <= HH_FETCH;
          end
        end

        HH_SETTLE: begin
          if (hh_wait != 3'd0) begin
            hh_wait <= hh_wait - 3'd1;
          end else if (&cell_idle) begin
            hh_state <= HH_READ;
          end
        end

        HH_FETCH: begin
          if (hh_send) begin
            hh_state <= HH_FETCH_WAIT;
          end
        end

        HH_FETCH_WAIT: begin
          if (hh_pair_valid) begin
            hh_state <= HH_RANK;
          end
        end

        HH_RANK: begin
          if (inj_valid) begin
            hh_count <= hh_count + 5'd1;
            if (hh_count == 5'd15) begin
              hh_state <= HH_RANK_LAST;
            end
          end
        end

        // The last candidate is ranked in this cycle, and the select moves to the winner.
        HH_RANK_LAST: begin
          hh_count <= 5'(best_next);
          hh_state <= HH_EXCHANGE;
        end

        HH_EXCHANGE: begin
          hh_count <= 5'd1;
          hh_state <= HH_SQUARES;
        end

        HH_SQUARES: begin
          if (squares_step) begin
            hh_count <= hh_count + 5'd1;
            if (hh_count == 5'd15) begin
              hh_state <= HH_SQUARES_WAIT;
            end
          end
        end

        HH_SQUARES_WAIT: begin
          if (!mac_busy) begin
            hh_state <= HH_NORM;
          end
        end

        HH_NORM: begin
          hh_state <= HH_BIG;
        end

        HH_BIG: begin
          hh_state <= HH_PASSES;
        end

        HH_PASSES: begin
          hh_result_count <= 5'd0;
          hh_denom_step <= 2'd0;
          hh_rcp_back <= 1'b0;
          hh_count <= 5'd0;
          hh_state <= HH_ROOT;
        end

        HH_ROOT: begin
          if (inj_valid) begin
            hh_state <= HH_ROOT_WAIT;
          end
        end

        HH_ROOT_WAIT: begin
          if (n_valid && n_mode == MODE_HH) begin
            hh_state <= HH_DENOM;
          end
        end

        // abs(d) at e_m, with the select at item 0
        HH_DENOM: begin
          if (mac_fits) begin
            hh_state <= HH_INJECT;
          end
        end

        // A coefficient pass waits while the reciprocal has the slot, and for free multipliers.
        HH_INJECT: begin
          if (inj_valid && inj_mode == MODE_HH) begin
            hh_count <= hh_count + 5'd1;
          end
          if (hh_count == 5'd16 && hh_result_count > 5'd1) begin
            hh_state <= HH_SIGMA;
          end
        end

        HH_SIGMA: begin
          hh_state <= HH_G0;
        end

        HH_G0: begin
          hh_state <= HH_RCP_WAIT;
        end

        HH_RCP_WAIT: begin
          if (r_hh_rcp || hh_rcp_back) begin
            hh_count <= 5'd1;
            hh_state <= HH_UPDATES;
          end
        end

        HH_UPDATES: begin
          if (mac_fits) begin
            hh_count <= hh_count + 5'd1;
            if (hh_count == 5'd15) begin
              hh_state <= HH_UPDATES_WAIT;
            end
          end
        end

        // Every coefficient is in by now. The check keeps the order explicit.
        HH_UPDATES_WAIT: begin
          if (!mac_busy && hh_result_count == 5'd17) begin
            hh_count <= 5'd0;
            hh_state <= HH_VECTOR;
          end
        end

        HH_VECTOR: begin
          if (hh_send) begin
            hh_count <= hh_count + 5'd1;
            if (hh_count == 5'd7) begin
              hh_state <= HH_MEASURE;
            end
          end
        end

        HH_MEASURE: begin
          if (hh_send) begin
            hh_state <= HH_MEASURE_WAIT;
          end
        end

        HH_MEASURE_WAIT: begin
          if (&ms_valid) begin
            hh_count <= 5'd0;
            hh_cut <= 1'b0;
            hh_state <= HH_STEP;
          end
        end

        // A cut is shown for one cycle before the update packet.
        HH_STEP: begin
          hh_count <= hh_count + 5'd1;
          if (hh_count != 5'd0 && step_cut) begin
            hh_cut <= 1'b1;
          end
          if (hh_count == 5'd15) begin
            blk_cut <= hh_cut || step_cut;
            hh_state <= HH_UPDATE;
          end
        end

        // After an update the holder of the next pivot column sends its pivot pair unasked.
        HH_UPDATE: begin
          if (hh_send) begin
            hh_have_pair <= 1'b0;
            if (hh_column == 6'd38) begin
              hh_state <= HH_DONE;
            end else begin
              hh_column <= hh_column + 6'd1;
              hh_state <= HH_PAIR_WAIT;
            end
          end
        end

        HH_DONE: begin
          if (hh_send) begin
            hh_wait <= 3'd4;
            hh_state <= HH_DONE_DRAIN;
          end
        end

        HH_DONE_DRAIN: begin
          if (hh_wait != 3'd0) begin
            hh_wait <= hh_wait - 3'd1;
          end else if (&cell_idle) begin
            blk_active <= 1'b0;
            blk_done <= 1'b1;
            hh_state <= HH_IDLE;
          end
        end

        default: begin
          hh_state <= HH_IDLE;
        end
      endcase
    end
  end

  assign bd_stg_we = 1'b0;
  assign bd_stg_wdata = 128'd0;

  // FACTOR ROW HEADROOM
  // The headroom of factor row j is 20 less the bit length of its largest entry, z
  // included. A row is recorded from the cells' size bits once no cell has work of its
  // rotate or update packet left. The three-cycle wait covers the broadcast register and
  // the cells' busy registers, as for a row's drain. SOLVE_APPLY clears z, so the solve
  // measures every row again without it, and a marginalization moves the rows.
  logic [4:0]             factor_headroom [84];
  logic [1:0]             rec_pending;
  logic [6:0]             rec_pivot [2];
  logic [1:0]             rec_wait [2];
  logic [1:0]             rec_due;
  logic [19:0]            rec_bits [2];
  logic [4:0]             rec_headroom [2];
  logic                   hh_rec_pending;
  logic [6:0]             hh_rec_pivot;
  logic                   hh_rec_due;
  logic                   hh_rec_point;
  logic                   table_write;
  logic [6:0]             table_row;
  logic [4:0]             table_value;
  logic [6:0]             hh_next_pivot;

  function automatic logic [4:0] headroom_of(input logic [19:0] bits);
    for (int bit_index = 19; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        return 5'(19 - bit_index);
      end
    end
    return 5'd20;
  endfunction

  // Every cell has finished the update before: all have measured the next pivot, or idle.
  assign hh_rec_point = ((hh_state == HH_MEASURE_WAIT) && (&ms_valid))
                     || ((hh_state == HH_SETTLE || hh_state == HH_DONE_DRAIN) && (hh_wait == 3'd0) && (&cell_idle));

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      rec_bits[slot] = 20'd0;
      for (int cell_index = 0; cell_index < NUM_CELLS; cell_index++) begin
        rec_bits[slot] = rec_bits[slot] | cell_r_size[40 * cell_index + 20 * slot +: 20];
      end
      rec_headroom[slot] = headroom_of(rec_bits[slot]);
      factor_wait[slot] = rec_pending[1 - slot] && (rec_pivot[1 - slot] == pend_pivot[slot]);
    end
    hh_rec_due = hh_rec_pending && hh_rec_point && !bs_size_valid;
    rec_due[0] = rec_pending[0] && (rec_wait[0] == 2'd0) && !slot_busy[0] && !bs_size_valid && !hh_rec_due;
    rec_due[1] = rec_pending[1] && (rec_wait[1] == 2'd0) && !slot_busy[1] && !bs_size_valid && !hh_rec_due
                 && !rec_due[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_pending <= 2'b00;
      hh_rec_pending <= 1'b0;
      hh_rec_pivot <= 7'd0;
      for (int slot = 0; slot < 2; slot++) begin
        rec_pivot[slot] <= 7'd0;
        rec_wait[slot] <= 2'd0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (send_hit[slot] && cand_op[slot] == OP_ROTATE) begin
          rec_pending[slot] <= 1'b1;
          rec_pivot[slot] <= cand_pivot[slot];
          rec_wait[slot] <= 2'd3;
        end else begin
          if (rec_due[slot]) begin
            rec_pending[slot] <= 1'b0;
          end
          if (rec_wait[slot] != 2'd0) begin
            rec_wait[slot] <= rec_wait[slot] - 2'd1;
          end
        end
      end
      if (hh_state == HH_UPDATE && hh_send) begin
        hh_rec_pending <= 1'b1;
        hh_rec_pivot <= hh_pivot;
      end else if (hh_rec_due) begin
        hh_rec_pending <= 1'b0;
      end
    end
  end

  // The solve's figure comes first, since it cannot wait. It never meets a fold.
  always_comb begin
    table_write = 1'b1;
    table_row = 7'd0;
    table_value = 5'd20;
    if (bs_size_valid) begin
      table_row = bs_size_row;
      table_value = bs_size_headroom;
    end else if (hh_rec_due) begin
      table_row = hh_rec_pivot;
      table_value = rec_headroom[0];
    end else if (rec_due[0]) begin
      table_row = rec_pivot[0];
      table_value = rec_headroom[0];
    end else if (rec_due[1]) begin
      table_row = rec_pivot[1];
      table_value = rec_headroom[1];
    end else begin
      table_write = 1'b0;
    end
  end

  // Each entry runs on its own gated clock. A clear or reset empties every row, and a
  // marginalization moves rows 15 to 74 down by 15 and empties rows 60 to 74.
  for (genvar row = 0; row < 84; row++) begin : gen_factor_row
    logic       entry_clock;
    logic       entry_move;
    logic [4:0] entry_moved;
    logic [4:0] entry_value;

    assign entry_move = mv_start && (row < 75);

    if (row < 60) begin : gen_moved
      assign entry_moved = factor_headroom[row + 15];
    end else begin : gen_opened
      assign entry_moved = 5'd20;
    end

    srif_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || clr_start || entry_move || (table_write && table_row == 7'(row))),
      .test_enable (cg_force),
      .clk_gated   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst || clr_start) begin
        entry_value <= 5'd20;
      end else if (entry_move) begin
        entry_value <= entry_moved;
      end else begin
        entry_value <= table_value;
      end
    end

    assign factor_headroom[row] = entry_value;
  end

  // The block fold's pair is for the column in hand, whose pivot is set only after it.
  assign hh_next_pivot = (hh_column < 6'd30) ? 7'(7'd15 * 7'(hh_slot) + 7'(hh_column)) : 7'(7'd45 + 7'(hh_column));
  assign factor_read = factor_headroom[blk_active ? hh_next_pivot : pend_pivot[pair_slot]];
  assign hh_pair_shift = headroom_in_range(factor_read, hh_pair_exp);

  // CLOCK ENABLE
  assign pipe_busy = (|pp_valid) || rcp_valid || inj_valid || (|pend_valid) || rcp_pend_valid
                     || a_valid || b1_valid || b2_valid || c_valid || n_valid || s1_valid
                     || s2_valid || w1_valid || w2_valid || t1_valid || t2_valid || f1_valid
                     || f2_valid || mac_op_valid;

  // PIPELINE LATENCY CHECK
  // A pair that is neither held nor waiting on a full cell is broadcast within 16 cycles
  // of the first cycle its slot has no work left in any cell. The wait for that work comes
  // on top, so the recurrence from the diagonal read is not bounded here.
  always_ff @(posedge clk) begin
    if (!rst && row_send && cand_fresh[row_send_slot]) begin
      assert (f2_age <= 5'd2);
    end
    if (!rst && row_start) begin
      assert (!row_active[row_slot]);
    end
    if (!rst && row_send && cand_op[row_send_slot] == OP_ROTATE) begin
      assert (!rec_pending[row_send_slot]);
    end
    if (!rst && bs_size_valid) begin
      assert (!hh_rec_pending && rec_pending == 2'b00);
    end
    if (!rst && row_start && row_active[!row_slot] && !send_last[!row_slot]) begin
      assert (row_older == !row_slot);
    end
  end

  // INTAKE CHECKS
  // Skip and swap results read the raw pair back from the intake register, so a slot's next
  // pair must not arrive before the broadcast of the one before. A reciprocal enters stage
  // A in the cycle after its request, and no request finds the one before still waiting.
  logic [1:0]             pair_in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_in_flight <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (arrive[slot]) begin
          pair_in_flight[slot] <= 1'b1;
        end else if (send_hit[slot] && !cand_start[slot]) begin
          pair_in_flight[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst && arrive[slot]) begin
        assert (!pair_in_flight[slot]);
      end
    end
    if (!rst && rcp_pend_valid) begin
      assert (take_rcp);
    end
    if (!rst && rcp_valid) begin
      assert (!rcp_pend_valid || take_rcp);
    end
  end

  // ALIGNMENT CHECK
  // Stage C shifts only one of the two squares.
  always_ff @(posedge clk) begin
    if (!rst && b1_valid) begin
      assert (b1_shift_d == 6'd0 || b1_shift_x == 6'd0);
    end
  end

  // LANE CHECK
  // The token file keeps a lane as sign and magnitude, which cannot hold -2^23.
  always_ff @(posedge clk) begin
    if (!rst && file_take) begin
      assert (sel_lane_d != -24'sh800000 && sel_lane_x != -24'sh800000);
    end
  end

  // TOKEN FILE CHECK
  // An entry is written again only in or after the cycle in which its token reads it.
  logic [FILE_ENTRIES-1:0] lane_live;
  logic [FILE_ENTRIES-1:0] out_live;
  logic                    file_out_read;

  assign file_out_read = f1_valid && (f1_mode != MODE_PROBE);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_live <= '0;
      out_live <= '0;
    end else begin
      for (int entry = 0; entry < FILE_ENTRIES; entry++) begin
        if (file_take && file_next == 2'(entry)) begin
          assert (!lane_live[entry] || (file_out_write && s1_entry == 2'(entry)));
          lane_live[entry] <= 1'b1;
        end else if (file_out_write && s1_entry == 2'(entry)) begin
          lane_live[entry] <= 1'b0;
        end
        if (file_out_write && s1_entry == 2'(entry)) begin
          assert (!out_live[entry] || (file_out_read && f1_entry == 2'(entry)));
          out_live[entry] <= 1'b1;
        end else if (file_out_read && f1_entry == 2'(entry)) begin
          out_live[entry] <= 1'b0;
        end
      end
    end
  end

  // MULTIPLIER CHECK
  // A multiplier serves at most one use a cycle, the one that its reservation holds.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (mult_taken[0] == (use_square_d || use_step || use_seed[0] || use_newton[0] || use_final[0]));
      assert (mult_taken[12] == (use_square_x || use_seed[1] || use_newton[1] || use_final[1]));
      assert (mult_taken[24] == (use_seed[2] || use_final[2] || mac_op_valid));
      assert (3'(use_square_d) + 3'(use_step) + 3'(use_seed[0]) + 3'(use_newton[0]) + 3'(use_final[0]) <= 3'd1);
      assert (2'(use_seed[2]) + 2'(use_final[2]) + 2'(mac_op_valid) <= 2'd1);
    end
  end

endmodule
