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

  // CELL STATUS
  input  logic [NUM_CELLS-1:0]   cell_full,
  input  logic [2*NUM_CELLS-1:0] cell_slot_busy,
  input  logic [NUM_CELLS-1:0]   cell_idle,

  // BROADCAST
  output logic                   bc_valid,
  output logic [2:0]             bc_op,
  output logic                   bc_slot,
  output logic [6:0]             bc_pivot,
  output logic [119:0]           bc_data,
  output logic [7:0]             bc_exp,
  output logic [7:0]             bc_xexp,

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
  localparam logic [2:0] OP_ROTATE    = 3'd0;
  localparam logic [2:0] OP_SKIP      = 3'd1;
  localparam logic [2:0] OP_START     = 3'd2;
  localparam logic [2:0] OP_HH_VECTOR = 3'd3;
  localparam logic [2:0] OP_HH_UPDATE = 3'd4;
  localparam logic [2:0] OP_HH_DONE   = 3'd5;

  localparam logic [1:0] MODE_GIV = 2'd0;
  localparam logic [1:0] MODE_RCP = 2'd1;
  localparam logic [1:0] MODE_HH  = 2'd2;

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

  // Round a lane product onto the coefficient grid. A shift at or below zero saturates.
  function automatic logic signed [23:0] round_coef(input logic signed [47:0] product,
                                                    input logic [6:0] shift);
    if (shift[6]) begin
      if (product == 48'sd0) begin
        return 24'sd0;
      end
      return product[47] ? -MANT_MAX : MANT_MAX;
    end
    return sat24(rnd_shift(64'(product), shift[5:0]));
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
  logic                   inj_valid;
  logic [1:0]             inj_mode;
  logic signed [23:0]     inj_lane_d;
  logic [7:0]             inj_exp_d;
  logic signed [23:0]     inj_lane_x;
  logic [7:0]             inj_exp_x;

  // STAGE A: SELECT AND NORMALIZE LANES
  logic [1:0]             pick;
  logic                   take_pair;

  always_comb begin
    pick = 2'b00;
    if (!inj_valid && !rcp_pend_valid) begin
      if (pend_valid[0] && !(pend_valid[1] && pend_waited[1] && !pend_waited[0])) begin
        pick = 2'b01;
      end else if (pend_valid[1]) begin
        pick = 2'b10;
      end
    end
  end

  assign take_pair = |pick;

  logic                   sel_valid;
  logic [1:0]             sel_mode;
  logic                   sel_slot;
  logic [6:0]             sel_pivot;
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
    sel_pivot = 7'd0;
    sel_lane_d = 24'sd0;
    sel_exp_d = 8'd0;
    sel_lane_x = 24'sd0;
    sel_exp_x = 8'd0;
    sel_to_hh = 1'b0;
    sel_age = 5'd0;
    if (inj_valid) begin
      sel_valid = 1'b1;
      sel_mode = inj_mode;
      sel_lane_d = inj_lane_d;
      sel_exp_d = inj_exp_d;
      sel_lane_x = inj_lane_x;
      sel_exp_x = inj_exp_x;
      sel_to_hh = 1'b1;
    end else if (rcp_pend_valid) begin
      sel_valid = 1'b1;
      sel_mode = MODE_RCP;
      sel_lane_d = rcp_pend_m;
      sel_exp_d = rcp_pend_e;
      sel_lane_x = rcp_pend_m[23] ? -24'sh400000 : 24'sh400000;
    end else if (take_pair) begin
      sel_valid = 1'b1;
      sel_slot = pick[1];
      sel_pivot = pend_pivot[pick[1]];
      sel_lane_d = pend_diag[pick[1]];
      sel_exp_d = pend_diag_exp[pick[1]];
      sel_lane_x = pend_x[pick[1]];
      sel_exp_x = pend_x_exp[pick[1]];
      sel_age = pend_age[pick[1]];
    end
  end

  logic [4:0]             sel_shift_d;
  logic [4:0]             sel_shift_x;

  assign sel_shift_d = lead_shift(sel_lane_d);
  assign sel_shift_x = lead_shift(sel_lane_x);

  // Pipeline valid bits and tags run on the free clock, the data on the gated clock.
  logic                   a_valid;
  logic [1:0]             a_mode;
  logic                   a_slot;
  logic [6:0]             a_pivot;
  logic                   a_to_hh;
  logic                   a_skip;
  logic                   a_swap;
  logic                   a_zero;
  logic [4:0]             a_age;
  logic signed [23:0]     a_norm_d;
  logic signed [23:0]     a_norm_x;
  logic [4:0]             a_shift_d;
  logic [4:0]             a_shift_x;
  logic signed [9:0]      a_exp_d;
  logic signed [9:0]      a_exp_x;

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
    a_pivot <= sel_pivot;
    a_to_hh <= sel_to_hh;
    a_skip <= (sel_mode == MODE_GIV) && (sel_lane_x == 24'sd0);
    a_swap <= (sel_mode == MODE_GIV) && (sel_lane_d == 24'sd0) && (sel_lane_x != 24'sd0);
    a_zero <= (sel_mode == MODE_RCP) && (sel_lane_d == 24'sd0);
    a_age <= sel_age;
    a_norm_d <= sel_lane_d <<< sel_shift_d;
    a_norm_x <= sel_lane_x <<< sel_shift_x;
    a_shift_d <= sel_shift_d;
    a_shift_x <= sel_shift_x;
    a_exp_d <= 10'(signed'(sel_exp_d));
    a_exp_x <= 10'(signed'(sel_exp_x));
  end

  // STAGE B: SQUARES AND ALIGNMENT SHIFTS
  logic [22:0]            a_mag_d;
  logic [22:0]            a_mag_x;
  logic signed [9:0]      a_norm_exp_d;
  logic signed [9:0]      a_norm_exp_x;
  logic signed [9:0]      a_big;

  assign a_mag_d = a_norm_d[23] ? 23'(-a_norm_d) : a_norm_d[22:0];
  assign a_mag_x = a_norm_x[23] ? 23'(-a_norm_x) : a_norm_x[22:0];
  assign a_norm_exp_d = a_exp_d - 10'(a_shift_d);
  assign a_norm_exp_x = a_exp_x - 10'(a_shift_x);

  always_comb begin
    if (a_mode == MODE_RCP || a_norm_x == 24'sd0) begin
      a_big = a_norm_exp_d;
    end else if (a_norm_d == 24'sd0) begin
      a_big = a_norm_exp_x;
    end else begin
      a_big = max10(a_norm_exp_d, a_norm_exp_x);
    end
  end

  logic                   b1_valid;
  logic [1:0]             b1_mode;
  logic                   b1_slot;
  logic [6:0]             b1_pivot;
  logic                   b1_to_hh;
  logic                   b1_skip;
  logic                   b1_swap;
  logic                   b1_zero;
  logic [4:0]             b1_age;
  logic signed [23:0]     b1_norm_d;
  logic signed [23:0]     b1_norm_x;
  logic [4:0]             b1_shift_x;
  logic [4:0]             b1_shift_d;
  logic signed [9:0]      b1_exp_d;
  logic signed [9:0]      b1_exp_x;
  logic signed [9:0]      b1_norm_exp_d;
  logic signed [9:0]      b1_norm_exp_x;
  logic signed [9:0]      b1_big;
  logic [6:0]             b1_align_d;
  logic [6:0]             b1_align_x;
  logic [31:0]            b1_sq_d_part0;
  logic [31:0]            b1_sq_d_part1;
  logic [31:0]            b1_sq_d_part2;
  logic [31:0]            b1_sq_x_part0;
  logic [31:0]            b1_sq_x_part1;
  logic [31:0]            b1_sq_x_part2;

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= a_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    b1_mode <= a_mode;
    b1_slot <= a_slot;
    b1_pivot <= a_pivot;
    b1_to_hh <= a_to_hh;
    b1_skip <= a_skip;
    b1_swap <= a_swap;
    b1_zero <= a_zero;
    b1_age <= a_age;
    b1_norm_d <= a_norm_d;
    b1_norm_x <= a_norm_x;
    b1_shift_x <= a_shift_x;
    b1_shift_d <= a_shift_d;
    b1_exp_d <= a_exp_d;
    b1_exp_x <= a_exp_x;
    b1_norm_exp_d <= a_norm_exp_d;
    b1_norm_exp_x <= a_norm_exp_x;
    b1_big <= a_big;
    b1_align_d <= clamp_shift((12'(a_big) - 12'(a_norm_exp_d)) <<< 1);
    b1_align_x <= clamp_shift((12'(a_big) - 12'(a_norm_exp_x)) <<< 1);
    b1_sq_d_part0 <= 32'(a_mag_d) * 32'(a_mag_d[7:0]);
    b1_sq_d_part1 <= 32'(a_mag_d) * 32'(a_mag_d[15:8]);
    b1_sq_d_part2 <= 32'(a_mag_d) * 32'(a_mag_d[22:16]);
    b1_sq_x_part0 <= 32'(a_mag_x) * 32'(a_mag_x[7:0]);
    b1_sq_x_part1 <= 32'(a_mag_x) * 32'(a_mag_x[15:8]);
    b1_sq_x_part2 <= 32'(a_mag_x) * 32'(a_mag_x[22:16]);
  end

  logic                   b2_valid;
  logic [1:0]             b2_mode;
  logic                   b2_slot;
  logic [6:0]             b2_pivot;
  logic                   b2_to_hh;
  logic                   b2_skip;
  logic                   b2_swap;
  logic                   b2_zero;
  logic [4:0]             b2_age;
  logic signed [23:0]     b2_norm_d;
  logic signed [23:0]     b2_norm_x;
  logic [4:0]             b2_shift_x;
  logic [4:0]             b2_shift_d;
  logic signed [9:0]      b2_exp_d;
  logic signed [9:0]      b2_exp_x;
  logic signed [9:0]      b2_norm_exp_d;
  logic signed [9:0]      b2_norm_exp_x;
  logic signed [9:0]      b2_big;
  logic [6:0]             b2_align_d;
  logic [6:0]             b2_align_x;
  logic [45:0]            b2_sq_d;
  logic [45:0]            b2_sq_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    b2_mode <= b1_mode;
    b2_slot <= b1_slot;
    b2_pivot <= b1_pivot;
    b2_to_hh <= b1_to_hh;
    b2_skip <= b1_skip;
    b2_swap <= b1_swap;
    b2_zero <= b1_zero;
    b2_age <= b1_age;
    b2_norm_d <= b1_norm_d;
    b2_norm_x <= b1_norm_x;
    b2_shift_x <= b1_shift_x;
    b2_shift_d <= b1_shift_d;
    b2_exp_d <= b1_exp_d;
    b2_exp_x <= b1_exp_x;
    b2_norm_exp_d <= b1_norm_exp_d;
    b2_norm_exp_x <= b1_norm_exp_x;
    b2_big <= b1_big;
    b2_align_d <= b1_align_d;
    b2_align_x <= b1_align_x;
    b2_sq_d <= 46'(b1_sq_d_part0) + (46'(b1_sq_d_part1) << 8) + (46'(b1_sq_d_part2) << 16);
    b2_sq_x <= 46'(b1_sq_x_part0) + (46'(b1_sq_x_part1) << 8) + (46'(b1_sq_x_part2) << 16);
  end

  // STAGE C: ALIGN AND ADD
  logic [51:0]            hh_total;
  logic signed [9:0]      hh_big;
  logic signed [9:0]      hh_floor;
  logic [51:0]            b2_part_d;
  logic [51:0]            b2_part_x;
  logic [51:0]            b2_total;

  assign b2_part_d = b2_align_d[6] ? 52'(b2_sq_d) : 52'(rnd_shift(64'(b2_sq_d), b2_align_d[5:0]));
  assign b2_part_x = b2_align_x[6] ? 52'(b2_sq_x) : 52'(rnd_shift(64'(b2_sq_x), b2_align_x[5:0]));
  assign b2_total = b2_part_d + ((b2_mode == MODE_RCP) ? 52'd0 : b2_part_x);

  logic                   c_valid;
  logic [1:0]             c_mode;
  logic                   c_slot;
  logic [6:0]             c_pivot;
  logic                   c_to_hh;
  logic                   c_skip;
  logic                   c_swap;
  logic                   c_zero;
  logic [4:0]             c_age;
  logic signed [23:0]     c_norm_d;
  logic signed [23:0]     c_norm_x;
  logic [4:0]             c_shift_x;
  logic [4:0]             c_shift_d;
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
    c_slot <= b2_slot;
    c_pivot <= b2_pivot;
    c_to_hh <= b2_to_hh;
    c_skip <= b2_skip;
    c_swap <= b2_swap;
    c_zero <= b2_zero;
    c_age <= b2_age;
    c_norm_d <= b2_norm_d;
    c_norm_x <= b2_norm_x;
    c_shift_x <= b2_shift_x;
    c_shift_d <= b2_shift_d;
    c_exp_d <= b2_exp_d;
    c_exp_x <= b2_exp_x;
    c_norm_exp_d <= b2_norm_exp_d;
    c_norm_exp_x <= b2_norm_exp_x;
    c_big <= (b2_mode == MODE_HH) ? hh_big : b2_big;
    c_total <= (b2_mode == MODE_HH) ? hh_total : b2_total;
  end

  // STAGE N: EVEN NORMALIZATION AND SEED TABLE
  logic signed [2:0]      c_k;
  logic [5:0]             c_norm_shift;
  logic [63:0]            c_rounded;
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
  assign c_rounded = 64'(rnd_shift(64'(c_total), c_norm_shift));
  assign c_radicand = (c_rounded > 64'hffffff) ? 24'hffffff : c_rounded[23:0];
  assign c_index = (c_radicand[23:17] < 7'd32) ? 7'd0 : c_radicand[23:17] - 7'd32;

  logic                   n_valid;
  logic [1:0]             n_mode;
  logic                   n_slot;
  logic [6:0]             n_pivot;
  logic                   n_to_hh;
  logic                   n_skip;
  logic                   n_swap;
  logic                   n_zero;
  logic [4:0]             n_age;
  logic signed [23:0]     n_norm_d;
  logic signed [23:0]     n_norm_x;
  logic [4:0]             n_shift_x;
  logic [4:0]             n_shift_d;
  logic signed [9:0]      n_exp_d;
  logic signed [9:0]      n_exp_x;
  logic signed [9:0]      n_norm_exp_d;
  logic signed [9:0]      n_norm_exp_x;
  logic signed [9:0]      n_big;
  logic signed [9:0]      n_factor_base;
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
    n_slot <= c_slot;
    n_pivot <= c_pivot;
    n_to_hh <= c_to_hh;
    n_skip <= c_skip;
    n_swap <= c_swap;
    n_zero <= c_zero;
    n_age <= c_age;
    n_norm_d <= c_norm_d;
    n_norm_x <= c_norm_x;
    n_shift_x <= c_shift_x;
    n_shift_d <= c_shift_d;
    n_exp_d <= c_exp_d;
    n_exp_x <= c_exp_x;
    n_norm_exp_d <= c_norm_exp_d;
    n_norm_exp_x <= c_norm_exp_x;
    n_big <= c_big;
    n_factor_base <= c_exp_d + c_norm_exp_x - c_big;
    n_k <= c_k;
    n_radicand <= c_radicand;
    n_base <= SEED_BASE[int'(c_index) * 24 +: 24];
    n_step <= SEED_STEP[int'(c_index) * 17 +: 17];
  end

  // STAGE S1: SEED PRODUCT AND ROW EXPONENT
  logic signed [9:0]      n_norm_exp;
  logic signed [9:0]      n_fit_d;
  logic signed [9:0]      n_fit_x;
  logic signed [9:0]      n_floor;
  logic signed [9:0]      n_new_exp;
  logic signed [9:0]      n_head_d;
  logic signed [9:0]      n_head_x;
  logic signed [9:0]      n_fit_factor;
  logic signed [9:0]      n_new_xexp;

  assign n_norm_exp = n_big + 10'sd1 - 10'(n_k);
  assign n_head_d = n_norm_exp_d - n_big + 10'(n_k) + 10'sd1;
  assign n_head_x = n_norm_exp_x - n_big + 10'(n_k) + 10'sd1;
  assign n_fit_d = n_exp_d + ((n_head_d < 10'sd0) ? n_head_d : 10'sd0);
  assign n_fit_x = n_exp_x + ((n_head_x < 10'sd0) ? n_head_x : 10'sd0);
  assign n_floor = (n_mode == MODE_HH) ? hh_floor : max10(n_fit_d, n_fit_x);

  // The factor row enters x scaled by s, so x moves up when that product does not fit.
  // The exponent sum without k is formed a stage early to keep this path short.
  assign n_fit_factor = (n_head_x < 10'sd0) ? n_factor_base + 10'(n_k) + 10'sd1 : n_exp_d;

  always_comb begin
    if (n_mode == MODE_RCP) begin
      n_new_exp = 10'(n_k) - n_big;
    end else if (n_skip) begin
      n_new_exp = n_exp_d;
    end else if (n_swap) begin
      n_new_exp = n_exp_x;
    end else begin
      n_new_exp = sat_exp(12'(max10(n_norm_exp, n_floor)));
    end
  end

  always_comb begin
    if (n_skip || n_swap) begin
      n_new_xexp = n_exp_x;
    end else begin
      n_new_xexp = sat_exp(12'(max10(n_exp_x, n_fit_factor)));
    end
  end

  logic                   s1_valid;
  logic [1:0]             s1_mode;
  logic                   s1_slot;
  logic [6:0]             s1_pivot;
  logic                   s1_to_hh;
  logic                   s1_skip;
  logic                   s1_swap;
  logic                   s1_zero;
  logic [4:0]             s1_age;
  logic signed [23:0]     s1_norm_d;
  logic signed [23:0]     s1_norm_x;
  logic [4:0]             s1_shift_x;
  logic [4:0]             s1_shift_d;
  logic signed [9:0]      s1_exp_d;
  logic signed [9:0]      s1_exp_x;
  logic signed [9:0]      s1_norm_exp_d;
  logic signed [9:0]      s1_norm_exp_x;
  logic signed [9:0]      s1_big;
  logic signed [2:0]      s1_k;
  logic signed [9:0]      s1_new_exp;
  logic signed [9:0]      s1_new_xexp;
  logic [23:0]            s1_radicand;
  logic [23:0]            s1_base;
  logic [33:0]            s1_seed_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= n_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    s1_mode <= n_mode;
    s1_slot <= n_slot;
    s1_pivot <= n_pivot;
    s1_to_hh <= n_to_hh;
    s1_skip <= n_skip;
    s1_swap <= n_swap;
    s1_zero <= n_zero;
    s1_age <= n_age;
    s1_norm_d <= n_norm_d;
    s1_norm_x <= n_norm_x;
    s1_shift_x <= n_shift_x;
    s1_shift_d <= n_shift_d;
    s1_exp_d <= n_exp_d;
    s1_exp_x <= n_exp_x;
    s1_norm_exp_d <= n_norm_exp_d;
    s1_norm_exp_x <= n_norm_exp_x;
    s1_big <= n_big;
    s1_k <= n_k;
    s1_new_exp <= n_new_exp;
    s1_new_xexp <= n_new_xexp;
    s1_radicand <= n_radicand;
    s1_base <= n_base;
    s1_seed_product <= 34'(n_step) * 34'(n_radicand[16:0]);
  end

  // STAGE S2: SEED AND OUTPUT SHIFTS
  logic [23:0]            s1_seed;
  logic signed [11:0]     s1_base_shift;

  assign s1_seed = s1_base - 24'(rnd_shift(64'(s1_seed_product), 6'd17));

  // Skip and swap results need only the raw inputs, so they are formed here and travel alone.
  logic signed [23:0]     s1_raw_x;
  logic signed [23:0]     s1_special;

  assign s1_raw_x = s1_norm_x >>> s1_shift_x;
  assign s1_special = s1_skip ? (s1_norm_d >>> s1_shift_d) : (s1_raw_x[23] ? -s1_raw_x : s1_raw_x);
  assign s1_base_shift = 12'sd25 - 12'(s1_k) + 12'(s1_big);

  logic                   s2_valid;
  logic [1:0]             s2_mode;
  logic                   s2_slot;
  logic [6:0]             s2_pivot;
  logic                   s2_to_hh;
  logic                   s2_skip;
  logic                   s2_swap;
  logic                   s2_zero;
  logic [4:0]             s2_age;
  logic signed [23:0]     s2_norm_d;
  logic signed [23:0]     s2_norm_x;
  logic signed [9:0]      s2_new_exp;
  logic [7:0]             s2_new_xexp;
  logic signed [23:0]     s2_special;
  logic                   s2_neg;
  logic [23:0]            s2_radicand;
  logic [23:0]            s2_seed;
  logic [6:0]             s2_shift_cr;
  logic [6:0]             s2_shift_sr;
  logic [6:0]             s2_shift_cx;
  logic [6:0]             s2_shift_sx;
  logic [6:0]             s2_shift_diag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    s2_mode <= s1_mode;
    s2_slot <= s1_slot;
    s2_pivot <= s1_pivot;
    s2_to_hh <= s1_to_hh;
    s2_skip <= s1_skip;
    s2_swap <= s1_swap;
    s2_zero <= s1_zero;
    s2_age <= s1_age;
    s2_norm_d <= s1_norm_d;
    s2_norm_x <= s1_norm_x;
    s2_new_exp <= s1_new_exp;
    s2_new_xexp <= s1_new_xexp[7:0];
    s2_special <= s1_special;
    s2_neg <= s1_norm_x[23];
    s2_radicand <= s1_radicand;
    s2_seed <= s1_seed;
    s2_shift_cr <= clamp_shift(s1_base_shift - 12'(s1_norm_exp_d) - 12'(s1_exp_d) + 12'(s1_new_exp));
    s2_shift_sr <= clamp_shift(s1_base_shift - 12'(s1_norm_exp_x) - 12'(s1_exp_x) + 12'(s1_new_exp));
    s2_shift_cx <= clamp_shift(s1_base_shift - 12'(s1_norm_exp_d) - 12'(s1_exp_x) + 12'(s1_new_xexp));
    s2_shift_sx <= clamp_shift(s1_base_shift - 12'(s1_norm_exp_x) - 12'(s1_exp_d) + 12'(s1_new_xexp));
    s2_shift_diag <= clamp_shift(12'sd23 + 12'(s1_k) + 12'(s1_new_exp) - 12'(s1_big));
  end

  // STAGE W: NEWTON PRODUCTS WITH THE LANE PRODUCTS BESIDE THEM
  logic                   w1_valid;
  logic [1:0]             w1_mode;
  logic                   w1_slot;
  logic [6:0]             w1_pivot;
  logic                   w1_to_hh;
  logic                   w1_skip;
  logic                   w1_swap;
  logic                   w1_zero;
  logic [4:0]             w1_age;
  logic signed [9:0]      w1_new_exp;
  logic [7:0]             w1_new_xexp;
  logic signed [23:0]     w1_special;
  logic                   w1_neg;
  logic [23:0]            w1_radicand;
  logic [6:0]             w1_shift_cr;
  logic [6:0]             w1_shift_sr;
  logic [6:0]             w1_shift_cx;
  logic [6:0]             w1_shift_sx;
  logic [6:0]             w1_shift_diag;
  logic [31:0]            w1_sq_part0;
  logic [31:0]            w1_sq_part1;
  logic [31:0]            w1_sq_part2;
  logic signed [32:0]     w1_d_part0;
  logic signed [32:0]     w1_d_part1;
  logic signed [32:0]     w1_d_part2;
  logic signed [32:0]     w1_x_part0;
  logic signed [32:0]     w1_x_part1;
  logic signed [32:0]     w1_x_part2;
  logic [31:0]            w1_u_part0;
  logic [31:0]            w1_u_part1;
  logic [31:0]            w1_u_part2;

  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    w1_mode <= s2_mode;
    w1_slot <= s2_slot;
    w1_pivot <= s2_pivot;
    w1_to_hh <= s2_to_hh;
    w1_skip <= s2_skip;
    w1_swap <= s2_swap;
    w1_zero <= s2_zero;
    w1_age <= s2_age;
    w1_new_exp <= s2_new_exp;
    w1_new_xexp <= s2_new_xexp;
    w1_special <= s2_special;
    w1_neg <= s2_neg;
    w1_radicand <= s2_radicand;
    w1_shift_cr <= s2_shift_cr;
    w1_shift_sr <= s2_shift_sr;
    w1_shift_cx <= s2_shift_cx;
    w1_shift_sx <= s2_shift_sx;
    w1_shift_diag <= s2_shift_diag;
    w1_sq_part0 <= 32'(s2_seed) * 32'(s2_seed[7:0]);
    w1_sq_part1 <= 32'(s2_seed) * 32'(s2_seed[15:8]);
    w1_sq_part2 <= 32'(s2_seed) * 32'(s2_seed[23:16]);
    w1_d_part0 <= 33'(s2_norm_d) * signed'({25'd0, s2_seed[7:0]});
    w1_d_part1 <= 33'(s2_norm_d) * signed'({25'd0, s2_seed[15:8]});
    w1_d_part2 <= 33'(s2_norm_d) * signed'({25'd0, s2_seed[23:16]});
    w1_x_part0 <= 33'(s2_norm_x) * signed'({25'd0, s2_seed[7:0]});
    w1_x_part1 <= 33'(s2_norm_x) * signed'({25'd0, s2_seed[15:8]});
    w1_x_part2 <= 33'(s2_norm_x) * signed'({25'd0, s2_seed[23:16]});
    w1_u_part0 <= 32'(s2_radicand) * 32'(s2_seed[7:0]);
    w1_u_part1 <= 32'(s2_radicand) * 32'(s2_seed[15:8]);
    w1_u_part2 <= 32'(s2_radicand) * 32'(s2_seed[23:16]);
  end

  logic                   w2_valid;
  logic [1:0]             w2_mode;
  logic                   w2_slot;
  logic [6:0]             w2_pivot;
  logic                   w2_to_hh;
  logic                   w2_skip;
  logic                   w2_swap;
  logic                   w2_zero;
  logic [4:0]             w2_age;
  logic signed [9:0]      w2_new_exp;
  logic [7:0]             w2_new_xexp;
  logic signed [23:0]     w2_special;
  logic                   w2_neg;
  logic [23:0]            w2_radicand;
  logic [6:0]             w2_shift_cr;
  logic [6:0]             w2_shift_sr;
  logic [6:0]             w2_shift_cx;
  logic [6:0]             w2_shift_sx;
  logic [6:0]             w2_shift_diag;
  logic [23:0]            w2_square;
  logic signed [23:0]     w2_lane_d;
  logic signed [23:0]     w2_lane_x;
  logic [23:0]            w2_lane_u;

  always_ff @(posedge clk) begin
    if (rst) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    w2_mode <= w1_mode;
    w2_slot <= w1_slot;
    w2_pivot <= w1_pivot;
    w2_to_hh <= w1_to_hh;
    w2_skip <= w1_skip;
    w2_swap <= w1_swap;
    w2_zero <= w1_zero;
    w2_age <= w1_age;
    w2_new_exp <= w1_new_exp;
    w2_new_xexp <= w1_new_xexp;
    w2_special <= w1_special;
    w2_neg <= w1_neg;
    w2_radicand <= w1_radicand;
    w2_shift_cr <= w1_shift_cr;
    w2_shift_sr <= w1_shift_sr;
    w2_shift_cx <= w1_shift_cx;
    w2_shift_sx <= w1_shift_sx;
    w2_shift_diag <= w1_shift_diag;
    w2_square <= 24'(rnd_shift(64'(w1_sq_part0) + (64'(w1_sq_part1) << 8) + (64'(w1_sq_part2) << 16), 6'd23));
    w2_lane_d <= 24'(rnd_shift(64'(w1_d_part0) + (64'(w1_d_part1) <<< 8) + (64'(w1_d_part2) <<< 16), 6'd23));
    w2_lane_x <= 24'(rnd_shift(64'(w1_x_part0) + (64'(w1_x_part1) <<< 8) + (64'(w1_x_part2) <<< 16), 6'd23));
    w2_lane_u <= 24'(rnd_shift(64'(w1_u_part0) + (64'(w1_u_part1) << 8) + (64'(w1_u_part2) << 16), 6'd23));
  end

  // STAGE T: NEWTON CORRECTION
  logic                   t1_valid;
  logic [1:0]             t1_mode;
  logic                   t1_slot;
  logic [6:0]             t1_pivot;
  logic                   t1_to_hh;
  logic                   t1_skip;
  logic                   t1_swap;
  logic                   t1_zero;
  logic [4:0]             t1_age;
  logic signed [9:0]      t1_new_exp;
  logic [7:0]             t1_new_xexp;
  logic signed [23:0]     t1_special;
  logic                   t1_neg;
  logic [6:0]             t1_shift_cr;
  logic [6:0]             t1_shift_sr;
  logic [6:0]             t1_shift_cx;
  logic [6:0]             t1_shift_sx;
  logic [6:0]             t1_shift_diag;
  logic signed [23:0]     t1_lane_d;
  logic signed [23:0]     t1_lane_x;
  logic [23:0]            t1_lane_u;
  logic [31:0]            t1_p_part0;
  logic [31:0]            t1_p_part1;
  logic [31:0]            t1_p_part2;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= w2_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    t1_mode <= w2_mode;
    t1_slot <= w2_slot;
    t1_pivot <= w2_pivot;
    t1_to_hh <= w2_to_hh;
    t1_skip <= w2_skip;
    t1_swap <= w2_swap;
    t1_zero <= w2_zero;
    t1_age <= w2_age;
    t1_new_exp <= w2_new_exp;
    t1_new_xexp <= w2_new_xexp;
    t1_special <= w2_special;
    t1_neg <= w2_neg;
    t1_shift_cr <= w2_shift_cr;
    t1_shift_sr <= w2_shift_sr;
    t1_shift_cx <= w2_shift_cx;
    t1_shift_sx <= w2_shift_sx;
    t1_shift_diag <= w2_shift_diag;
    t1_lane_d <= w2_lane_d;
    t1_lane_x <= w2_lane_x;
    t1_lane_u <= w2_lane_u;
    t1_p_part0 <= 32'(w2_radicand) * 32'(w2_square[7:0]);
    t1_p_part1 <= 32'(w2_radicand) * 32'(w2_square[15:8]);
    t1_p_part2 <= 32'(w2_radicand) * 32'(w2_square[23:16]);
  end

  logic                   t2_valid;
  logic [1:0]             t2_mode;
  logic                   t2_slot;
  logic [6:0]             t2_pivot;
  logic                   t2_to_hh;
  logic                   t2_skip;
  logic                   t2_swap;
  logic                   t2_zero;
  logic [4:0]             t2_age;
  logic signed [9:0]      t2_new_exp;
  logic [7:0]             t2_new_xexp;
  logic signed [23:0]     t2_special;
  logic                   t2_neg;
  logic [6:0]             t2_shift_cr;
  logic [6:0]             t2_shift_sr;
  logic [6:0]             t2_shift_cx;
  logic [6:0]             t2_shift_sx;
  logic [6:0]             t2_shift_diag;
  logic signed [23:0]     t2_lane_d;
  logic signed [23:0]     t2_lane_x;
  logic [23:0]            t2_lane_u;
  logic [23:0]            t2_correction;

  // T = rnd_shift(3 * 2^45 - P, 23), with the rounding constant folded into the subtraction.
  localparam logic [63:0] NEWTON_THREE = (64'd3 << 45) + (64'd1 << 22);

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    t2_mode <= t1_mode;
    t2_slot <= t1_slot;
    t2_pivot <= t1_pivot;
    t2_to_hh <= t1_to_hh;
    t2_skip <= t1_skip;
    t2_swap <= t1_swap;
    t2_zero <= t1_zero;
    t2_age <= t1_age;
    t2_new_exp <= t1_new_exp;
    t2_new_xexp <= t1_new_xexp;
    t2_special <= t1_special;
    t2_neg <= t1_neg;
    t2_shift_cr <= t1_shift_cr;
    t2_shift_sr <= t1_shift_sr;
    t2_shift_cx <= t1_shift_cx;
    t2_shift_sx <= t1_shift_sx;
    t2_shift_diag <= t1_shift_diag;
    t2_lane_d <= t1_lane_d;
    t2_lane_x <= t1_lane_x;
    t2_lane_u <= t1_lane_u;
    t2_correction <= 24'((NEWTON_THREE - 64'(t1_p_part0) - (64'(t1_p_part1) << 8) - (64'(t1_p_part2) << 16)) >> 23);
  end

  // STAGE F: FINAL PRODUCTS
  logic                   f1_valid;
  logic [1:0]             f1_mode;
  logic                   f1_slot;
  logic [6:0]             f1_pivot;
  logic                   f1_to_hh;
  logic                   f1_skip;
  logic                   f1_swap;
  logic                   f1_zero;
  logic [4:0]             f1_age;
  logic signed [9:0]      f1_new_exp;
  logic [7:0]             f1_new_xexp;
  logic signed [23:0]     f1_special;
  logic                   f1_neg;
  logic [6:0]             f1_shift_cr;
  logic [6:0]             f1_shift_sr;
  logic [6:0]             f1_shift_cx;
  logic [6:0]             f1_shift_sx;
  logic [6:0]             f1_shift_diag;
  logic signed [32:0]     f1_d_part0;
  logic signed [32:0]     f1_d_part1;
  logic signed [32:0]     f1_d_part2;
  logic signed [32:0]     f1_x_part0;
  logic signed [32:0]     f1_x_part1;
  logic signed [32:0]     f1_x_part2;
  logic [31:0]            f1_u_part0;
  logic [31:0]            f1_u_part1;
  logic [31:0]            f1_u_part2;

  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk_pipe) begin
    f1_mode <= t2_mode;
    f1_slot <= t2_slot;
    f1_pivot <= t2_pivot;
    f1_to_hh <= t2_to_hh;
    f1_skip <= t2_skip;
    f1_swap <= t2_swap;
    f1_zero <= t2_zero;
    f1_age <= t2_age;
    f1_new_exp <= t2_new_exp;
    f1_new_xexp <= t2_new_xexp;
    f1_special <= t2_special;
    f1_neg <= t2_neg;
    f1_shift_cr <= t2_shift_cr;
    f1_shift_sr <= t2_shift_sr;
    f1_shift_cx <= t2_shift_cx;
    f1_shift_sx <= t2_shift_sx;
    f1_shift_diag <= t2_shift_diag;
    f1_d_part0 <= 33'(t2_lane_d) * signed'({25'd0, t2_correction[7:0]});
    f1_d_part1 <= 33'(t2_lane_d) * signed'({25'd0, t2_correction[15:8]});
    f1_d_part2 <= 33'(t2_lane_d) * signed'({25'd0, t2_correction[23:16]});
    f1_x_part0 <= 33'(t2_lane_x) * signed'({25'd0, t2_correction[7:0]});
    f1_x_part1 <= 33'(t2_lane_x) * signed'({25'd0, t2_correction[15:8]});
    f1_x_part2 <= 33'(t2_lane_x) * signed'({25'd0, t2_correction[23:16]});
    f1_u_part0 <= 32'(t2_lane_u) * 32'(t2_correction[7:0]);
    f1_u_part1 <= 32'(t2_lane_u) * 32'(t2_correction[15:8]);
    f1_u_part2 <= 32'(t2_lane_u) * 32'(t2_correction[23:16]);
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
  logic signed [23:0]     f2_special;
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
    f2_pivot <= f1_pivot;
    f2_to_hh <= f1_to_hh;
    f2_skip <= f1_skip;
    f2_swap <= f1_swap;
    f2_zero <= f1_zero;
    f2_age <= f1_age;
    f2_new_exp <= f1_new_exp;
    f2_new_xexp <= f1_new_xexp;
    f2_special <= f1_special;
    f2_neg <= f1_neg;
    f2_shift_cr <= f1_shift_cr;
    f2_shift_sr <= f1_shift_sr;
    f2_shift_cx <= f1_shift_cx;
    f2_shift_sx <= f1_shift_sx;
    f2_shift_diag <= f1_shift_diag;
    f2_prod_d <= 48'(f1_d_part0) + (48'(f1_d_part1) <<< 8) + (48'(f1_d_part2) <<< 16);
    f2_prod_x <= 48'(f1_x_part0) + (48'(f1_x_part1) <<< 8) + (48'(f1_x_part2) <<< 16);
    f2_prod_u <= 48'(f1_u_part0) + (48'(f1_u_part1) << 8) + (48'(f1_u_part2) << 16);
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



  always_comb begin
    r_op = OP_ROTATE;
    r_coef_r = round_coef(f2_prod_d, f2_shift_cr);
    r_sin_r = round_coef(f2_prod_x, f2_shift_sr);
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
      r_diag = f2_special;
    end else if (f2_swap) begin
      r_coef_r = 24'sd0;
      r_sin_r = f2_neg ? -COEF_ONE : COEF_ONE;
      r_coef_x = 24'sd0;
      r_sin_x = 24'sd0;
      r_diag = f2_special;
    end
  end

  assign r_rcp_exp = f2_new_exp;

  always_comb begin
    r_rcp_m = sat24(rnd_shift(64'(f2_prod_x), 6'd23));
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
      rcp_out_m <= 24'd0;
      rcp_out_e <= 8'd0;
    end else begin
      rcp_out_valid <= r_solve_rcp;
      if (r_solve_rcp) begin
        rcp_out_m <= r_rcp_m;
        rcp_out_e <= r_rcp_e;
      end
    end
  end

  // BROADCAST ORDER
  // A slot holds at most one result, because its next pair only comes after its broadcast.
  logic [1:0]             hold_valid;
  logic [2:0]             hold_op [2];
  logic [6:0]             hold_pivot [2];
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
        cand_pivot[slot] = hold_pivot[slot];
        cand_data[slot] = hold_data[slot];
        cand_exp[slot] = hold_exp[slot];
        cand_xexp[slot] = hold_xexp[slot];
        cand_order[slot] = 8'(hold_pivot[slot]) + 8'd1;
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
      bc_op <= 3'd0;
      bc_slot <= 1'b0;
      bc_pivot <= 7'd0;
      bc_data <= 120'd0;
      bc_exp <= 8'd0;
      bc_xexp <= 8'd0;
    end else begin
      bc_valid <= row_send || hh_send;
      if (row_send) begin
        bc_op <= cand_op[row_send_slot];
        bc_slot <= row_send_slot;
        bc_pivot <= cand_pivot[row_send_slot];
        bc_data <= cand_data[row_send_slot];
        bc_exp <= cand_exp[row_send_slot];
        bc_xexp <= cand_xexp[row_send_slot];
      end else if (hh_send) begin
        bc_op <= hh_bc_op;
        bc_slot <= 1'b0;
        bc_pivot <= hh_bc_pivot;
        bc_data <= hh_bc_data;
        bc_exp <= hh_bc_exp;
        bc_xexp <= 8'd0;
      end
    end
  end

  // ROW BOOKKEEPING
  logic [1:0]             send_hit;
  logic [1:0]             send_last;
  logic [1:0]             slot_busy;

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
        hold_op[slot] <= 3'd0;
        hold_pivot[slot] <= 7'd0;
        hold_data[slot] <= 120'd0;
        hold_exp[slot] <= 8'd0;
        hold_xexp[slot] <= 8'd0;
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
          hold_op[slot] <= cand_op[slot];
          hold_pivot[slot] <= cand_pivot[slot];
          hold_data[slot] <= cand_data[slot];
          hold_exp[slot] <= cand_exp[slot];
          hold_xexp[slot] <= cand_xexp[slot];
        end else if (send_hit[slot] && hold_valid[slot] && !cand_start[slot]) begin
          hold_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // PAIR AND RECIPROCAL INTAKE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 2'b00;
      pend_waited <= 2'b00;
      rcp_pend_valid <= 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        pend_age[slot] <= 5'd0;
      end
    end else begin
      rcp_pend_valid <= rcp_valid;
      for (int slot = 0; slot < 2; slot++) begin
        if (arrive[slot]) begin
          pend_valid[slot] <= 1'b1;
          pend_waited[slot] <= 1'b0;
          pend_age[slot] <= 5'd1;
        end else if (pick[slot]) begin
          pend_valid[slot] <= 1'b0;
          pend_waited[slot] <= 1'b0;
        end else if (pend_valid[slot]) begin
          pend_waited[slot] <= 1'b1;
          pend_age[slot] <= pend_age[slot] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_pipe) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (arrive[slot]) begin
        pend_pivot[slot] <= arrive_pivot[slot];
        pend_diag[slot] <= read24(arrive_diag[slot]);
        pend_diag_exp[slot] <= arrive_diag_exp[slot];
        pend_x[slot] <= read24(arrive_x[slot]);
        pend_x_exp[slot] <= arrive_x_exp[slot];
      end
    end
    if (rcp_valid) begin
      rcp_pend_m <= read24(rcp_m);
      rcp_pend_e <= rcp_e;
    end
  end

  // BLOCK FOLD SEQUENCER
  typedef enum logic [4:0] {
    HH_IDLE,
    HH_PAIR_WAIT,
    HH_READ,
    HH_READ_WAIT,
    HH_CHECK,
    HH_SETTLE,
    HH_FETCH,
    HH_FETCH_WAIT,
    HH_SQUARES,
    HH_SQUARES_WAIT,
    HH_NORM,
    HH_BIG,
    HH_TOTAL,
    HH_INJECT,
    HH_COLLECT,
    HH_DENOM,
    HH_RCP_WAIT,
    HH_UPDATES,
    HH_UPDATES_WAIT,
    HH_VECTOR,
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
  logic signed [23:0]     hh_entry [15];
  logic signed [9:0]      hh_exp_b;
  logic [22:0]            hh_entry_or;
  logic [22:0]            hh_entry_mag [15];
  logic signed [23:0]     hh_diag_in;
  logic signed [9:0]      hh_exp_d;
  logic [4:0]             hh_count;
  logic [3:0]             hh_result_count;
  logic [2:0]             hh_wait;
  logic [51:0]            hh_sum;
  logic [45:0]            hh_diag_square;
  logic signed [23:0]     hh_coef [16];
  logic signed [23:0]     hh_new_diag;
  logic signed [9:0]      hh_new_exp;
  logic signed [23:0]     hh_g0;
  logic signed [23:0]     hh_m_inv;
  logic signed [9:0]      hh_e_inv;
  logic [5:0]             hh_g_shift;
  logic [4:0]             hh_width;
  logic [2:0]             hh_packet;
  logic [51:0]            hh_rest;
  logic [5:0]             hh_align_d;
  logic [5:0]             hh_align_r;
  logic signed [9:0]      hh_rest_exp;

  // Multiply-accumulate unit for the block fold: squares and update-vector products.
  // Operands are registered first, because they come through wide selects.
  logic                   mac_in_valid;
  logic [3:0]             mac_in_index;
  logic signed [23:0]     mac_a;
  logic signed [23:0]     mac_b;
  logic                   mac_op_valid;
  logic [3:0]             mac_op_index;
  logic signed [23:0]     mac_op_a;
  logic signed [23:0]     mac_op_b;
  logic                   mac_mid_valid;
  logic [3:0]             mac_mid_index;
  logic signed [32:0]     mac_part0;
  logic signed [32:0]     mac_part1;
  logic signed [32:0]     mac_part2;
  logic                   mac_out_valid;
  logic [3:0]             mac_out_index;
  logic signed [47:0]     mac_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_op_valid <= 1'b0;
      mac_mid_valid <= 1'b0;
      mac_out_valid <= 1'b0;
      mac_op_index <= 4'd0;
      mac_mid_index <= 4'd0;
      mac_out_index <= 4'd0;
      mac_op_a <= 24'sd0;
      mac_op_b <= 24'sd0;
      mac_part0 <= 33'sd0;
      mac_part1 <= 33'sd0;
      mac_part2 <= 33'sd0;
      mac_product <= 48'sd0;
    end else begin
      mac_op_valid <= mac_in_valid;
      mac_mid_valid <= mac_op_valid;
      mac_out_valid <= mac_mid_valid;
      mac_op_index <= mac_in_index;
      mac_mid_index <= mac_op_index;
      mac_out_index <= mac_mid_index;
      if (mac_in_valid) begin
        mac_op_a <= mac_a;
        mac_op_b <= mac_b;
      end
      if (mac_op_valid) begin
        mac_part0 <= 33'(mac_op_a) * signed'({25'd0, mac_op_b[7:0]});
        mac_part1 <= 33'(mac_op_a) * signed'({25'd0, mac_op_b[15:8]});
        mac_part2 <= 33'(mac_op_a) * signed'({25'd0, mac_op_b[23:16]});
      end
      if (mac_mid_valid) begin
        mac_product <= 48'(mac_part0) + (48'(mac_part1) <<< 8) + (48'(mac_part2) <<< 16);
      end
    end
  end

  logic signed [23:0]     hh_norm_diag;
  logic [4:0]             hh_diag_shift;
  logic [5:0]             hh_sum_length;
  logic [4:0]             hh_rest_shift;
  logic signed [9:0]      hh_norm_exp_d;
  logic signed [9:0]      hh_big_next;
  logic                   hh_zero_column;
  logic signed [23:0]     hh_sigma_term;
  logic signed [23:0]     hh_diag_term;
  logic signed [23:0]     hh_abs_diag;
  logic [6:0]             hh_new_shift;
  logic [6:0]             hh_gap;
  logic [5:0]             hh_gap_amount;

  always_comb begin
    hh_entry_or = 23'd0;
    for (int entry = 0; entry < 15; entry++) begin
      hh_entry_mag[entry] = hh_entry[entry][23] ? 23'(-hh_entry[entry]) : hh_entry[entry][22:0];
      hh_entry_or = hh_entry_or | hh_entry_mag[entry];
    end
  end

  assign hh_diag_shift = lead_shift(hh_diag_in);
  assign hh_norm_diag = hh_diag_in <<< hh_diag_shift;
  assign hh_norm_exp_d = hh_exp_d - 10'(hh_diag_shift);
  assign hh_sum_length = bit_length52(hh_sum);
  assign hh_rest_shift = (hh_sum_length >= 6'd46) ? 5'd0 : 5'((6'd46 - hh_sum_length) >> 1);
  assign hh_zero_column = (hh_entry_or == 23'd0);
  assign hh_abs_diag = hh_diag_in[23] ? -hh_diag_in : hh_diag_in;
  assign hh_gap = clamp_shift(12'(hh_new_exp - hh_exp_d));
  assign hh_gap_amount = hh_gap[6] ? 6'd0 : hh_gap[5:0];
  assign hh_sigma_term = 24'(rnd_shift(64'sd1048576, hh_gap_amount));
  assign hh_diag_term = 24'(rnd_shift(64'(hh_abs_diag), hh_gap_amount));

  always_comb begin
    if (hh_diag_in == 24'sd0) begin
      hh_big_next = hh_rest_exp;
    end else begin
      hh_big_next = max10(hh_norm_exp_d, hh_rest_exp);
    end
  end

  assign hh_new_shift = clamp_shift(12'sd44 - 12'(hh_width) - 12'(hh_new_exp) - 12'(hh_e_inv));

  // Vector as broadcast: c0, c_0..c_14, g0, u_0..u_14, g_shift, 0, 0. The u entries
  // overwrite the block entries they were formed from.
  logic signed [23:0]     hh_vector [35];

  always_comb begin
    hh_vector[0] = hh_coef[0];
    for (int entry = 0; entry < 15; entry++) begin
      hh_vector[1 + entry] = hh_coef[1 + entry];
      hh_vector[17 + entry] = hh_entry[entry];
    end
    hh_vector[16] = hh_g0;
    hh_vector[32] = 24'(hh_g_shift);
    hh_vector[33] = 24'sd0;
    hh_vector[34] = 24'sd0;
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
        hh_bc_pivot = 7'(hh_packet);
        hh_bc_exp = hh_exp_b[7:0];
        for (int lane = 0; lane < 5; lane++) begin
          hh_bc_data[lane*24 +: 24] = hh_vector[int'(hh_packet) * 5 + lane];
        end
      end
      HH_UPDATE: begin
        hh_bc_request = 1'b1;
        hh_bc_op = OP_HH_UPDATE;
        hh_bc_data[119:96] = hh_new_diag;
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
    mac_in_index = hh_count[3:0];
    mac_a = 24'sd0;
    mac_b = 24'sd0;
    if (hh_state == HH_SQUARES) begin
      mac_in_valid = 1'b1;
      if (hh_count == 5'd15) begin
        mac_a = hh_norm_diag[23] ? -hh_norm_diag : hh_norm_diag;
        mac_b = mac_a;
      end else begin
        mac_a = 24'(hh_entry_mag[hh_count[3:0]]);
        mac_b = mac_a;
      end
    end else if (hh_state == HH_UPDATES) begin
      mac_in_valid = 1'b1;
      mac_a = hh_entry[hh_count[3:0]];
      mac_b = hh_m_inv;
    end
  end

  always_comb begin
    inj_valid = 1'b0;
    inj_mode = MODE_HH;
    inj_lane_d = 24'sd0;
    inj_exp_d = 8'd0;
    inj_lane_x = 24'sd0;
    inj_exp_x = hh_exp_b[7:0];
    if (hh_state == HH_INJECT) begin
      inj_valid = 1'b1;
      inj_lane_x = hh_entry[2 * hh_count[2:0]];
      if (hh_count[2:0] == 3'd0) begin
        inj_lane_d = hh_diag_in;
        inj_exp_d = hh_exp_d[7:0];
      end else begin
        inj_lane_d = hh_entry[2 * hh_count[2:0] - 1];
        inj_exp_d = hh_exp_b[7:0];
      end
    end else if (hh_state == HH_DENOM) begin
      inj_valid = 1'b1;
      inj_mode = MODE_RCP;
      inj_exp_d = hh_new_exp[7:0];
      inj_lane_x = 24'sh400000;
      if (hh_diag_in == 24'sd0) begin
        inj_lane_d = hh_new_diag;
      end else begin
        inj_lane_d = sat24(64'(hh_new_diag) + 64'(hh_diag_term));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hh_state <= HH_IDLE;
      hh_have_pair <= 1'b0;
      blk_active <= 1'b0;
      blk_done <= 1'b0;
      bd_stg_req <= 1'b0;
      bd_stg_addr <= 8'd0;
      hh_column <= 6'd0;
      hh_slot <= 3'd0;
      hh_pivot <= 7'd0;
      hh_word_sent <= 2'd0;
      hh_word_seen <= 2'd0;
      hh_exp_b <= 10'sd0;
      hh_diag_in <= 24'sd0;
      hh_exp_d <= 10'sd0;
      hh_count <= 5'd0;
      hh_result_count <= 4'd0;
      hh_wait <= 3'd0;
      hh_sum <= 52'd0;
      hh_diag_square <= 46'd0;
      hh_total <= 52'd0;
      hh_big <= 10'sd0;
      hh_floor <= 10'sd0;
      hh_rest <= 52'd0;
      hh_align_d <= 6'd0;
      hh_align_r <= 6'd0;
      hh_rest_exp <= 10'sd0;
      hh_new_diag <= 24'sd0;
      hh_new_exp <= 10'sd0;
      hh_g0 <= 24'sd0;
      hh_m_inv <= 24'sd0;
      hh_e_inv <= 10'sd0;
      hh_g_shift <= 6'd0;
      hh_width <= 5'd0;
      hh_packet <= 3'd0;
      for (int entry = 0; entry < 15; entry++) begin
        hh_entry[entry] <= 24'sd0;
      end
      for (int entry = 0; entry < 16; entry++) begin
        hh_coef[entry] <= 24'sd0;
      end
    end else begin
      blk_done <= 1'b0;
      if (mac_out_valid && (hh_state == HH_SQUARES || hh_state == HH_SQUARES_WAIT)) begin
        if (mac_out_index == 4'd15) begin
          hh_diag_square <= 46'(mac_product);
        end else begin
          hh_sum <= hh_sum + 52'(mac_product);
        end
      end
      // Writes past the end of an array are skipped explicitly, because
      // synthesis otherwise wraps the index where the language drops the write.
      if (mac_out_valid && (hh_state == HH_UPDATES || hh_state == HH_UPDATES_WAIT) && mac_out_index != 4'd15) begin
        hh_entry[mac_out_index] <= sat24(rnd_shift(64'(mac_product), 6'(hh_width)));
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
            hh_diag_in <= read24(hh_pair_diag);
            hh_exp_d <= 10'(signed'(hh_pair_exp));
            hh_have_pair <= 1'b1;
            hh_state <= HH_READ;
          end
        end

        HH_READ: begin
          hh_pivot <= (hh_column < 6'd30) ? 7'(7'd15 * 7'(hh_slot) + 7'(hh_column)) : 7'(7'd45 + 7'(hh_column));
          hh_word_sent <= 2'd0;
          hh_word_seen <= 2'd0;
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
            for (int lane = 0; lane < 5; lane++) begin
              if (5 * int'(hh_word_seen) + lane < 15) begin
                hh_entry[5 * int'(hh_word_seen) + lane] <= read24(bd_stg_rdata[lane*24 +: 24]);
              end
            end
            if (hh_word_seen == 2'd0) begin
              hh_exp_b <= 10'(signed'(bd_stg_rdata[127:120]));
            end
            hh_word_seen <= hh_word_seen + 2'd1;
            if (hh_word_seen == 2'd2) begin
              hh_state <= HH_CHECK;
            end
          end
        end

        // A zero block column is skipped, and the next column starts with a start packet
        // once every cell has finished, because its block entries may still be updating.
        HH_CHECK: begin
          hh_count <= 5'd0;
          hh_sum <= 52'd0;
          if (hh_zero_column) begin
            hh_have_pair <= 1'b0;
            if (hh_column == 6'd38) begin
              hh_state <= HH_DONE;
            end else begin
              hh_column <= hh_column + 6'd1;
              hh_wait <= 3'd4;
              hh_state <= HH_SETTLE;
            end
          end else if (hh_have_pair) begin
            hh_state <= HH_SQUARES;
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
            hh_diag_in <= read24(hh_pair_diag);
            hh_exp_d <= 10'(signed'(hh_pair_exp));
            hh_state <= HH_SQUARES;
          end
        end

        HH_SQUARES: begin
          hh_count <= hh_count + 5'd1;
          if (hh_count == 5'd15) begin
            hh_state <= HH_SQUARES_WAIT;
          end
        end

        HH_SQUARES_WAIT: begin
          if (mac_out_valid && mac_out_index == 4'd15) begin
            hh_state <= HH_NORM;
          end
        end

        HH_NORM: begin
          hh_rest <= hh_sum << (2 * hh_rest_shift);
          hh_rest_exp <= hh_exp_b - 10'(hh_rest_shift);
          hh_width <= 5'(bit_length52(52'(hh_entry_or)));
          hh_state <= HH_BIG;
        end

        HH_BIG: begin
          hh_big <= hh_big_next;
          hh_floor <= (hh_diag_in == 24'sd0) ? hh_exp_b : max10(hh_exp_d, hh_exp_b);
          hh_align_d <= 6'(clamp_shift((12'(hh_big_next) - 12'(hh_norm_exp_d)) <<< 1));
          hh_align_r <= 6'(clamp_shift((12'(hh_big_next) - 12'(hh_rest_exp)) <<< 1));
          hh_state <= HH_TOTAL;
        end

        HH_TOTAL: begin
          if (hh_diag_in == 24'sd0) begin
            hh_total <= 52'(rnd_shift(64'(hh_rest), hh_align_r));
          end else begin
            hh_total <= 52'(rnd_shift(64'(hh_diag_square), hh_align_d))
                        + 52'(rnd_shift(64'(hh_rest), hh_align_r));
          end
          hh_count <= 5'd0;
          hh_result_count <= 4'd0;
          hh_state <= HH_INJECT;
        end

        HH_INJECT: begin
          hh_count <= hh_count + 5'd1;
          if (hh_count == 5'd7) begin
            hh_state <= HH_COLLECT;
          end
        end

        HH_COLLECT: begin
          if (r_hh_entry) begin
            hh_result_count <= hh_result_count + 4'd1;
            if (hh_result_count == 4'd0) begin
              hh_coef[0] <= r_coef_r;
              hh_new_diag <= r_diag;
              hh_new_exp <= f2_new_exp;
            end else if (hh_result_count < 4'd8) begin
              hh_coef[2 * int'(hh_result_count)] <= r_coef_r;
            end
            if (hh_result_count < 4'd8) begin
              hh_coef[2 * int'(hh_result_count) + 1] <= r_sin_r;
            end
            if (hh_result_count == 4'd7) begin
              hh_state <= HH_DENOM;
            end
          end
        end

        HH_DENOM: begin
          if (hh_diag_in == 24'sd0) begin
            hh_coef[0] <= 24'sd0;
            hh_g0 <= 24'sd0;
          end else if (hh_diag_in[23]) begin
            hh_g0 <= sat24(64'(hh_coef[0]) - 64'(hh_sigma_term));
          end else begin
            hh_g0 <= sat24(64'(hh_coef[0]) + 64'(hh_sigma_term));
          end
          hh_state <= HH_RCP_WAIT;
        end

        HH_RCP_WAIT: begin
          if (r_hh_rcp) begin
            hh_m_inv <= r_rcp_m;
            hh_e_inv <= 10'(signed'(r_rcp_e));
            hh_count <= 5'd0;
            hh_state <= HH_UPDATES;
          end
        end

        HH_UPDATES: begin
          hh_g_shift <= hh_new_shift[6] ? 6'd0 : hh_new_shift[5:0];
          hh_count <= hh_count + 5'd1;
          if (hh_count == 5'd14) begin
            hh_state <= HH_UPDATES_WAIT;
          end
        end

        HH_UPDATES_WAIT: begin
          if (mac_out_valid && mac_out_index == 4'd14) begin
            hh_packet <= 3'd0;
            hh_state <= HH_VECTOR;
          end
        end

        HH_VECTOR: begin
          if (hh_send) begin
            hh_packet <= hh_packet + 3'd1;
            if (hh_packet == 3'd6) begin
              hh_state <= HH_UPDATE;
            end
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

  // CLOCK ENABLE
  assign pipe_busy = (|pp_valid) || rcp_valid || inj_valid || (|pend_valid) || rcp_pend_valid
                     || a_valid || b1_valid || b2_valid || c_valid || n_valid || s1_valid
                     || s2_valid || w1_valid || w2_valid || t1_valid || t2_valid || f1_valid
                     || f2_valid;

  // RECURRENCE CHECK
  // A pair that is neither held nor waiting on a full cell is broadcast within 16 cycles
  // of its arrival, which keeps the recurrence within 18 cycles with bank read and carry.
  always_ff @(posedge clk) begin
    if (!rst && row_send && cand_fresh[row_send_slot]) begin
      assert (f2_age <= 5'd2);
    end
    if (!rst && row_start) begin
      assert (!row_active[row_slot]);
    end
    if (!rst && row_start && row_active[!row_slot] && !send_last[!row_slot]) begin
      assert (row_older == !row_slot);
    end
  end

endmodule
