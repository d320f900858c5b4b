// IMU preintegration: per-sample deltas and covariance, per-interval IMU factor block.
module srif_preint (
  input  logic         clk,
  input  logic         rst,
  input  logic         cg_force,

  // SAMPLES
  input  logic         smp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Reserved sample fields are ignored.
  input  logic [159:0] smp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         smp_ready,

  // REGISTERS
  /* verilator lint_off UNUSEDSIGNAL */
  // The sample interval is taken at 2^-29 s, so its bit 0 is ignored.
  input  logic [23:0]  reg_imu_dt,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [143:0] reg_bias,
  input  logic [359:0] reg_residual,
  input  logic [7:0]   reg_residual_exp,
  input  logic [215:0] reg_rot_i,
  input  logic [7:0]   reg_delta_sel,
  output logic [31:0]  delta_data,
  output logic [31:0]  intervals_status,

  // BLOCK REQUEST
  input  logic         pi_start,
  input  logic [2:0]   pi_interval,
  output logic         pi_wr_valid,
  output logic [6:0]   pi_wr_addr,
  output logic [127:0] pi_wr_data,
  input  logic         pi_wr_ready,
  output logic         pi_done,
  output logic         pi_error
);

  // INSTRUCTION SET
  localparam logic [2:0] OP_END = 3'd0;
  localparam logic [2:0] OP_EW = 3'd1;
  localparam logic [2:0] OP_MM = 3'd2;
  localparam logic [2:0] OP_SEED = 3'd3;
  localparam logic [2:0] OP_EMIT = 3'd4;
  localparam logic [2:0] OP_CALL = 3'd5;
  localparam logic [2:0] OP_RET = 3'd6;
  localparam logic [2:0] OP_ZERO = 3'd7;

  localparam logic [1:0] REG_SLOT = 2'd0;
  localparam logic [1:0] REG_SPECIAL = 2'd2;
  localparam logic [1:0] REG_LOWER = 2'd3;

  localparam logic [2:0] K_N = 3'd0;
  localparam logic [2:0] K_T = 3'd1;
  localparam logic [2:0] K_S = 3'd2;
  localparam logic [2:0] K_CT = 3'd3;
  localparam logic [2:0] K_SC = 3'd4;
  localparam logic [2:0] K_Z = 3'd5;
  localparam logic [2:0] K_I = 3'd6;
  localparam logic [2:0] K_X = 3'd7;

  // NUMBER FORMAT
  localparam logic signed [23:0] ONE_M = 24'sd2097152;
  localparam logic signed [7:0] ONE_E = 8'sd1;
  localparam logic signed [7:0] EXP_MIN = -8'sd128;
  localparam logic signed [7:0] EXP_GYRO = 8'sd4;
  localparam logic signed [7:0] EXP_ACCEL = 8'sd6;
  localparam logic signed [7:0] EXP_DT = -8'sd7;
  localparam int SLOTS = 6;

  // ENGINE STATES
  typedef enum logic [4:0] {
    ST_IDLE,
    ST_FETCH,
    ST_DECODE,
    ST_ADDR,
    ST_ISSUE,
    ST_CAPT,
    ST_MUL1,
    ST_MUL2,
    ST_NA,
    ST_NB,
    ST_NE,
    ST_ADD1,
    ST_ADD2,
    ST_POST,
    ST_SEED,
    ST_WADDR,
    ST_WREAD,
    ST_WCAPT,
    ST_WRITE,
    ST_NEXT,
    ST_EMIT,
    ST_DRAIN
  } state_t;

  typedef enum logic [2:0] {
    P_OPEN,
    P_SAMPLE,
    P_CLOSE,
    P_MEASURE,
    P_BLOCK
  } program_t;

  // CLOCK GATE
  logic gclk;
  logic gate_enable;
  state_t state_q;
  logic block_req_q;
  logic delta_req;
  logic delta_capture_q;
  logic pi_done_q;
  logic pi_error_q;
  logic pi_wr_valid_q;

  assign gate_enable = (state_q != ST_IDLE) | smp_valid | pi_start | block_req_q | delta_req
                     | delta_capture_q | pi_done_q | pi_wr_valid_q;

  srif_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (cg_force),
    .clk_gated   (gclk)
  );

  // MICROCODE TABLE
  logic [8:0] pc_q;
  logic [59:0] rom_data;
  logic [8:0] entry_open;
  logic [8:0] entry_sample;
  logic [8:0] entry_close;
  logic [8:0] entry_block;
  logic [2:0] const_sel;
  logic [31:0] const_value;
  logic [4:0] seed_sel;
  logic [7:0] seed_entry;

  srif_preint_program u_program (
    .addr         (pc_q),
    .data         (rom_data),
    .const_sel    (const_sel),
    .const_value  (const_value),
    .seed_sel     (seed_sel),
    .seed_value   (seed_entry),
    .entry_open   (entry_open),
    .entry_sample (entry_sample),
    .entry_close  (entry_close),
    .entry_block  (entry_block)
  );

  // INSTRUCTION FIELDS
  logic [59:0] ins_q;
  logic [2:0] ins_op;
  logic ins_neg;
  logic [1:0] ins_rows;
  logic [1:0] ins_cols;
  logic [12:0] fld_d;
  logic [12:0] fld_a;
  logic [12:0] fld_b;
  logic [12:0] fld_c;

  assign ins_op = ins_q[2:0];
  assign ins_neg = ins_q[3];
  assign ins_rows = ins_q[5:4];
  assign ins_cols = ins_q[7:6];
  assign fld_d = ins_q[20:8];
  assign fld_a = ins_q[33:21];
  assign fld_b = ins_q[46:34];
  assign fld_c = ins_q[59:47];

  // ARITHMETIC FUNCTIONS
  function automatic logic [5:0] bit_length(input logic [49:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 50; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [7:0] sym_index(input logic [1:0] r, input logic [1:0] c);
    logic [3:0] key;
    key = {r, c};
    case (key)
      4'b0000: return 8'd0;
      4'b0001: return 8'd1;
      4'b0010: return 8'd2;
      4'b0100: return 8'd1;
      4'b0101: return 8'd3;
      4'b0110: return 8'd4;
      4'b1000: return 8'd2;
      4'b1001: return 8'd4;
      default: return 8'd5;
    endcase
  endfunction

  // skew entry of [v]x: index of v, with bit 2 set for a zero entry and bit 3 for a negation
  function automatic logic [3:0] skew_entry(input logic [1:0] r, input logic [1:0] c);
    logic [3:0] key;
    key = {r, c};
    case (key)
      4'b0001: return 4'b1010;
      4'b0010: return 4'b0001;
      4'b0100: return 4'b0010;
      4'b0110: return 4'b1000;
      4'b1000: return 4'b1001;
      4'b1001: return 4'b0000;
      default: return 4'b0100;
    endcase
  endfunction

  // SAMPLE AND INTERVAL STATE
  logic [143:0] sample_q;
  logic sample_end_q;
  logic [2:0] open_q;
  logic [5:0] closed_q;
  logic [15:0] count_q;
  logic [2:0] slot_q;
  logic [2:0] block_interval_q;
  program_t program_q;

  assign smp_ready = !rst & (state_q == ST_IDLE) & !block_req_q;
  assign intervals_status = {count_q, 7'd0, closed_q, open_q};

  // SPECIAL SOURCES
  function automatic logic [31:0] special_value(input logic [5:0] offset,
                                                input logic [143:0] sample,
                                                input logic [22:0] imu_dt_half,
                                                input logic [143:0] bias,
                                                input logic [215:0] rot,
                                                input logic [359:0] residual,
                                                input logic [7:0] residual_exp,
                                                input logic [31:0] constant);
    logic [31:0] value;
    value = {EXP_MIN, 24'd0};
    for (int i = 0; i < 3; i++) begin
      if (offset == 6'(i)) begin
        value = {EXP_GYRO, sample[24 * i +: 24]};
      end
      if (offset == 6'(3 + i)) begin
        value = {EXP_ACCEL, sample[72 + 24 * i +: 24]};
      end
      if (offset == 6'(7 + i)) begin
        value = {EXP_GYRO, bias[24 * i +: 24]};
      end
      if (offset == 6'(10 + i)) begin
        value = {EXP_ACCEL, bias[72 + 24 * i +: 24]};
      end
    end
    if (offset == 6'd6) begin
      value = {EXP_DT, 1'b0, imu_dt_half};
    end
    for (int i = 0; i < 9; i++) begin
      if (offset == 6'(13 + i)) begin
        value = {8'd0, rot[24 * i +: 24]};
      end
    end
    for (int i = 0; i < 15; i++) begin
      if (offset == 6'(22 + i)) begin
        value = {residual_exp, residual[24 * i +: 24]};
      end
    end
    if (offset[5:3] == 3'd5) begin
      value = constant;
    end
    return value;
  endfunction

  // ENGINE REGISTERS
  logic [1:0] row_q;
  logic [1:0] col_q;
  logic pair_q;
  logic [2:0] operand_q;
  logic [1:0] calc_q;
  logic [7:0] count_emit_q;
  logic [8:0] stack0_q;
  logic [8:0] stack1_q;

  logic signed [23:0] acc_m_q;
  logic signed [7:0] acc_e_q;
  logic signed [23:0] x0_m_q;
  logic signed [7:0] x0_e_q;
  logic signed [23:0] y0_m_q;
  logic signed [7:0] y0_e_q;
  logic signed [23:0] x1_m_q;
  logic signed [7:0] x1_e_q;
  logic signed [23:0] y1_m_q;
  logic signed [7:0] y1_e_q;
  logic signed [23:0] p0_m_q;
  logic signed [7:0] p0_e_q;

  logic ld_macro_q;
  logic [7:0] ld_word_q;
  logic ld_half_q;
  logic ld_neg_q;
  logic [3:0] operand_neg_q;            // x0, y0, x1, y1 taken negated
  logic [1:0] product_neg_q;            // first and second product to negate
  logic w_macro_q;
  logic [7:0] w_word_q;
  logic w_half_q;
  logic [31:0] w_keep_q;
  logic w_early_q;                      // destination word read during the multiply
  logic w_ready_q;                      // destination word held in w_keep_q

  // MULTIPLIERS
  logic signed [36:0] mul0_lo_q;
  logic signed [35:0] mul0_hi_q;
  logic signed [36:0] mul1_lo_q;
  logic signed [35:0] mul1_hi_q;
  logic signed [9:0] mul0_e_q;
  logic signed [9:0] mul1_e_q;

  // NORMALIZER
  logic signed [49:0] n_v_q;
  logic signed [10:0] n_e_q;
  logic [49:0] n_abs_q;
  logic [5:0] n_len;
  logic signed [49:0] n_u_q;
  logic signed [10:0] n_eo_q;
  logic signed [24:0] n_t;
  logic n_zero_q;

  // ADDER
  logic signed [23:0] ad_b_m_q;
  logic signed [7:0] ad_b_e_q;
  logic signed [23:0] ad_b_m;
  logic signed [23:0] ad_big_q;
  logic signed [23:0] ad_small_q;
  logic signed [7:0] ad_top_q;
  logic [5:0] ad_shift_q;

  // BLOCK OUTPUT
  logic measure_q;
  logic signed [7:0] block_exp_q;
  logic [2:0] lane_q;
  logic [119:0] lanes_q;
  logic [6:0] word_addr_q;

  assign pi_wr_valid = pi_wr_valid_q;
  assign pi_wr_addr = word_addr_q;
  assign pi_wr_data = {block_exp_q, lanes_q};
  assign pi_done = pi_done_q;
  assign pi_error = pi_error_q;

  // SLOT AND SCRATCH LOCATION
  function automatic logic [7:0] slot_word(input logic [2:0] slot);
    case (slot)
      3'd0: return 8'd0;
      3'd1: return 8'd40;
      3'd2: return 8'd80;
      3'd3: return 8'd120;
      3'd4: return 8'd160;
      default: return 8'd200;
    endcase
  endfunction

  // OPERAND SELECTION
  logic [12:0] sel_field;
  logic [1:0] sel_r;
  logic [1:0] sel_c;
  logic [1:0] sel_k;
  logic [1:0] sel_region;
  logic [2:0] sel_kind;
  logic [7:0] sel_base;
  logic [7:0] sel_offset;
  logic sel_zero;
  logic sel_neg;
  logic [3:0] sel_skew;

  assign sel_k = pair_q ? 2'd2 : 2'd0;

  always_comb begin
    sel_field = fld_c;
    sel_r = row_q;
    sel_c = col_q;
    case (operand_q)
      3'd1: begin
        sel_field = fld_a;
        sel_c = (ins_op == OP_MM) ? sel_k : col_q;
      end
      3'd2: begin
        sel_field = fld_b;
        sel_r = (ins_op == OP_MM) ? sel_k : row_q;
      end
      3'd3: begin
        sel_field = fld_a;
        sel_c = 2'd1;
      end
      3'd4: begin
        sel_field = fld_b;
        sel_r = 2'd1;
      end
      default: begin
        sel_field = fld_c;
      end
    endcase
  end

  assign sel_region = sel_field[1:0];
  assign sel_kind = sel_field[4:2];
  assign sel_base = sel_field[12:5];
  assign sel_skew = skew_entry(sel_r, sel_c);

  always_comb begin
    sel_zero = 1'b0;
    sel_neg = 1'b0;
    case (sel_kind)
      K_N: sel_offset = sel_base + 8'(3 * sel_r) + 8'(sel_c);
      K_T: sel_offset = sel_base + 8'(sel_r) + 8'(3 * sel_c);
      K_S: begin
        sel_offset = sel_base + sym_index(sel_r, sel_c);
        sel_zero = (sel_region == REG_LOWER) && (sel_r < sel_c);
      end
      K_CT: sel_offset = sel_base + 8'(sel_r) + 8'(15 * sel_c);
      K_X: begin
        sel_offset = sel_base + 8'(sel_skew[1:0]);
        sel_zero = sel_skew[2];
        sel_neg = sel_skew[3];
      end
      K_SC: sel_offset = sel_base;
      default: sel_offset = sel_base;
    endcase
    if ((ins_op == OP_EMIT) || (ins_op == OP_ZERO)) begin
      sel_offset = sel_base + count_emit_q;
    end
  end

  // DESTINATION
  logic [7:0] dest_offset;
  logic [7:0] dest_word;

  assign dest_word = (fld_d[1:0] == REG_SLOT) ? slot_word(slot_q) + {2'b00, dest_offset[7:2]}
                                              : 8'd240 + {4'd0, dest_offset[5:2]};

  always_comb begin
    case (fld_d[4:2])
      K_N: dest_offset = fld_d[12:5] + 8'(3 * row_q) + 8'(col_q);
      K_T: dest_offset = fld_d[12:5] + 8'(row_q) + 8'(3 * col_q);
      K_S: dest_offset = fld_d[12:5] + sym_index(row_q, col_q);
      K_CT: dest_offset = fld_d[12:5] + 8'(row_q) + 8'(15 * col_q);
      default: dest_offset = fld_d[12:5];
    endcase
  end

  // MEMORY PORTS
  logic term_ce [2];
  logic term_we [2];
  logic [7:0] term_addr [2];
  logic [63:0] term_wdata [2];
  logic [63:0] term_rdata [2];

  logic [2:0] dsel_interval;
  logic [4:0] dsel_term;
  logic [7:0] dsel_q;
  logic refresh_q;
  logic delta_half_q;
  logic delta_macro_q;
  logic delta_read;
  logic [31:0] delta_raw_q;
  logic [63:0] write_word;

  assign dsel_interval = reg_delta_sel[2:0];
  assign dsel_term = reg_delta_sel[7:3];
  assign delta_req = (reg_delta_sel != dsel_q) | refresh_q;
  assign delta_read = delta_req & (dsel_interval < 3'(SLOTS)) & !dsel_term[4];
  assign write_word = w_half_q ? {acc_e_q, acc_m_q, w_keep_q} : {w_keep_q, acc_e_q, acc_m_q};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      term_ce[k] = 1'b0;
      term_we[k] = 1'b0;
      term_addr[k] = 8'd0;
      term_wdata[k] = write_word;
      if (delta_req) begin
        if (delta_read && (dsel_term[1] == 1'(k))) begin
          term_ce[k] = 1'b1;
          term_addr[k] = slot_word(dsel_interval) + 8'(dsel_term[3:2]);
        end
      end else if ((state_q == ST_ISSUE) && (ld_macro_q == 1'(k))) begin
        term_ce[k] = 1'b1;
        term_addr[k] = ld_word_q;
      end else if (((state_q == ST_WREAD) || (state_q == ST_MUL2)) && (w_macro_q == 1'(k))) begin
        term_ce[k] = 1'b1;
        term_addr[k] = w_word_q;
      end else if ((state_q == ST_WRITE) && (w_macro_q == 1'(k))) begin
        term_ce[k] = 1'b1;
        term_we[k] = 1'b1;
        term_addr[k] = w_word_q;
      end
    end
  end

  srif_sram_256x64 u_term0 (
    .clk   (gclk),
    .ce    (term_ce[0]),
    .we    (term_we[0]),
    .addr  (term_addr[0]),
    .wdata (term_wdata[0]),
    .rdata (term_rdata[0])
  );

  srif_sram_256x64 u_term1 (
    .clk   (gclk),
    .ce    (term_ce[1]),
    .we    (term_we[1]),
    .addr  (term_addr[1]),
    .wdata (term_wdata[1]),
    .rdata (term_rdata[1])
  );

  // DELTA READ
  logic [63:0] delta_word;
  logic delta_shown;
  logic [7:0] closed_padded;

  assign delta_word = term_rdata[delta_macro_q];
  assign closed_padded = {2'b00, closed_q};
  assign delta_shown = !dsel_q[7] & closed_padded[dsel_q[2:0]];
  assign delta_data = delta_shown ? delta_raw_q : 32'd0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      dsel_q <= 8'd0;
      delta_capture_q <= 1'b0;
      delta_half_q <= 1'b0;
      delta_macro_q <= 1'b0;
      delta_raw_q <= 32'd0;
    end else begin
      delta_capture_q <= delta_read;
      if (delta_req) begin
        dsel_q <= reg_delta_sel;
        delta_half_q <= dsel_term[0];
        delta_macro_q <= dsel_term[1];
      end
      if (delta_capture_q) begin
        delta_raw_q <= delta_half_q ? delta_word[63:32] : delta_word[31:0];
      end
    end
  end

  // NORMALIZER DATAPATH
  logic signed [23:0] nc_m;
  logic signed [10:0] nc_e;
  logic signed [23:0] norm_m;
  logic signed [7:0] norm_e;

  // Only bit 25 and up of the aligned value reach the rounded mantissa.
  assign n_len = bit_length(n_abs_q);
  assign n_t = 25'(n_u_q >>> 26) + 25'(n_u_q[25]);

  always_comb begin
    nc_m = n_t[23:0];
    nc_e = n_eo_q;
    if ((n_t == 25'sd4194304) || (n_t == -25'sd4194304)) begin
      nc_m = n_t[24:1];
      nc_e = n_eo_q + 11'sd1;
    end
    norm_m = nc_m;
    norm_e = nc_e[7:0];
    if (n_zero_q || (nc_e < -11'sd128)) begin
      norm_m = 24'sd0;
      norm_e = EXP_MIN;
    end else if (nc_e > 11'sd127) begin
      norm_m = nc_m[23] ? -24'sd4194303 : 24'sd4194303;
      norm_e = 8'sd127;
    end
  end

  // ADDER ALIGNMENT
  logic signed [23:0] ad_a_m;
  logic signed [7:0] ad_a_e;
  logic a_first;
  logic signed [8:0] ad_diff;

  // the first addend is p0 for the product pair and the accumulator after it
  assign ad_a_m = (calc_q == 2'd2) ? p0_m_q : acc_m_q;
  assign ad_a_e = (calc_q == 2'd2) ? p0_e_q : acc_e_q;
  assign ad_b_m = ((calc_q == 2'd3) && ins_neg) ? -ad_b_m_q : ad_b_m_q;

  always_comb begin
    if (ad_a_m == 24'sd0) begin
      a_first = 1'b0;
    end else if (ad_b_m == 24'sd0) begin
      a_first = 1'b1;
    end else begin
      a_first = (ad_a_e > ad_b_e_q);
    end
    ad_diff = a_first ? (9'(ad_a_e) - 9'(ad_b_e_q)) : (9'(ad_b_e_q) - 9'(ad_a_e));
  end

  // SEED AND BLOCK CONVERSION
  logic signed [23:0] seed_m;
  logic signed [7:0] seed_e;
  logic signed [8:0] emit_shift;
  /* verilator lint_off UNUSEDSIGNAL */
  // The top bit only carries the rounding sum.
  logic signed [24:0] emit_round;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] emit_mant;
  logic emit_is_zero;
  logic signed [23:0] emit_m;
  logic signed [7:0] emit_e;

  assign seed_sel = {x0_e_q[0], x0_m_q[20:17]};

  always_comb begin
    seed_m = 24'sd0;
    seed_e = EXP_MIN;
    if (x0_m_q > 24'sd0) begin
      seed_m = {2'b00, seed_entry, 14'd0};
      seed_e = (x0_e_q[0] ? 8'sd0 : 8'sd1) - (x0_e_q >>> 1);
    end
  end

  assign emit_is_zero = (ins_op == OP_ZERO);
  assign emit_m = emit_is_zero ? 24'sd0 : x0_m_q;
  assign emit_e = emit_is_zero ? EXP_MIN : x0_e_q;
  assign emit_shift = 9'(block_exp_q) - 9'(emit_e);

  always_comb begin
    emit_round = 25'(emit_m);
    if ((emit_m == 24'sd0) || (emit_shift >= 9'sd24)) begin
      emit_mant = 24'd0;
    end else begin
      if (emit_shift != 9'sd0) begin
        emit_round = (25'(emit_m) + (25'sd1 <<< (emit_shift - 9'sd1))) >>> emit_shift;
      end
      emit_mant = emit_round[23:0];
    end
  end

  // LOOP CONTROL
  logic last_col;
  logic last_row;
  logic [1:0] next_row;
  logic [1:0] next_col;
  logic next_done;

  assign last_col = (col_q == ins_cols);
  assign last_row = (row_q == ins_rows);

  always_comb begin
    next_row = row_q;
    next_col = col_q + 2'd1;
    next_done = 1'b0;
    if (last_col) begin
      next_col = 2'd0;
      next_row = row_q + 2'd1;
      next_done = last_row;
    end
  end

  // OPERAND VALUES
  logic sel_immediate;
  logic [31:0] special_now;
  logic [31:0] immediate_value;
  logic [31:0] memory_entry;
  logic [63:0] memory_word;
  logic [31:0] load_value;
  state_t load_next;

  // Zero, identity and special operands load in the address cycle without a read.
  assign sel_immediate = (sel_kind == K_Z) | (sel_kind == K_I) | sel_zero | (sel_region == REG_SPECIAL);
  assign const_sel = sel_offset[2:0];
  assign special_now = special_value(sel_offset[5:0], sample_q, reg_imu_dt[23:1], reg_bias, reg_rot_i,
                                     reg_residual, reg_residual_exp, const_value);
  assign memory_word = term_rdata[ld_macro_q];
  assign memory_entry = ld_half_q ? memory_word[63:32] : memory_word[31:0];

  always_comb begin
    immediate_value = {EXP_MIN, 24'd0};
    if (sel_kind == K_I) begin
      if (sel_r == sel_c) begin
        immediate_value = {ONE_E, ONE_M};
      end
    end else if ((sel_kind != K_Z) && !sel_zero) begin
      immediate_value = special_now;
    end
    load_value = immediate_value;
    if (state_q == ST_CAPT) begin
      load_value = memory_entry;
    end
  end

  // A copy (EW with a zero product) of a stored or constant entry needs no arithmetic,
  // because every stored entry is already normalized.
  always_comb begin
    load_next = ST_ADDR;
    if ((ins_op == OP_EW) && (operand_q == 3'd0) && (fld_a[4:2] == K_Z) && (fld_c[1:0] != REG_SPECIAL)) begin
      load_next = ST_WADDR;
    end else if (ins_op == OP_SEED) begin
      load_next = ST_SEED;
    end else if (ins_op == OP_EMIT) begin
      load_next = ST_EMIT;
    end else if ((ins_op == OP_EW) && (operand_q == 3'd2)) begin
      load_next = ST_MUL1;
    end else if ((ins_op == OP_MM) && ((operand_q == 3'd4) || (pair_q && (operand_q == 3'd2)))) begin
      load_next = ST_MUL1;
    end
  end

  // ENGINE
  always_ff @(posedge gclk) begin
    if (rst) begin
      state_q <= ST_IDLE;
      program_q <= P_OPEN;
      pc_q <= 9'd0;
      ins_q <= 60'd0;
      block_req_q <= 1'b0;
      block_interval_q <= 3'd0;
      sample_q <= 144'd0;
      sample_end_q <= 1'b0;
      open_q <= 3'd0;
      closed_q <= 6'd0;
      count_q <= 16'd0;
      slot_q <= 3'd0;
      refresh_q <= 1'b0;
      row_q <= 2'd0;
      col_q <= 2'd0;
      pair_q <= 1'b0;
      operand_q <= 3'd0;
      calc_q <= 2'd0;
      count_emit_q <= 8'd0;
      stack0_q <= 9'd0;
      stack1_q <= 9'd0;
      acc_m_q <= 24'sd0;
      acc_e_q <= EXP_MIN;
      x0_m_q <= 24'sd0;
      x0_e_q <= EXP_MIN;
      y0_m_q <= 24'sd0;
      y0_e_q <= EXP_MIN;
      x1_m_q <= 24'sd0;
      x1_e_q <= EXP_MIN;
      y1_m_q <= 24'sd0;
      y1_e_q <= EXP_MIN;
      p0_m_q <= 24'sd0;
      p0_e_q <= EXP_MIN;
      ld_macro_q <= 1'b0;
      ld_word_q <= 8'd0;
      ld_half_q <= 1'b0;
      ld_neg_q <= 1'b0;
      operand_neg_q <= 4'd0;
      product_neg_q <= 2'd0;
      w_macro_q <= 1'b0;
      w_word_q <= 8'd0;
      w_half_q <= 1'b0;
      w_keep_q <= 32'd0;
      w_early_q <= 1'b0;
      w_ready_q <= 1'b0;
      mul0_lo_q <= 37'sd0;
      mul0_hi_q <= 36'sd0;
      mul1_lo_q <= 37'sd0;
      mul1_hi_q <= 36'sd0;
      mul0_e_q <= 10'sd0;
      mul1_e_q <= 10'sd0;
      n_v_q <= 50'sd0;
      n_e_q <= 11'sd0;
      n_abs_q <= 50'd0;
      n_u_q <= 50'sd0;
      n_eo_q <= 11'sd0;
      n_zero_q <= 1'b1;
      ad_b_m_q <= 24'sd0;
      ad_b_e_q <= EXP_MIN;
      ad_big_q <= 24'sd0;
      ad_small_q <= 24'sd0;
      ad_top_q <= EXP_MIN;
      ad_shift_q <= 6'd0;
      measure_q <= 1'b0;
      block_exp_q <= EXP_MIN;
      lane_q <= 3'd0;
      lanes_q <= 120'd0;
      word_addr_q <= 7'd0;
      pi_wr_valid_q <= 1'b0;
      pi_done_q <= 1'b0;
      pi_error_q <= 1'b0;
    end else begin
      pi_done_q <= 1'b0;
      pi_error_q <= 1'b0;
      if (pi_start) begin
        block_req_q <= 1'b1;
        block_interval_q <= pi_interval;
      end
      if (delta_req) begin
        refresh_q <= 1'b0;
      end
      if (pi_wr_valid_q && pi_wr_ready) begin
        pi_wr_valid_q <= 1'b0;
        word_addr_q <= word_addr_q + 7'd1;
      end

      // A skew entry is negated through its product, which keeps the read path short.
      if (((state_q == ST_ADDR) && sel_immediate) || (state_q == ST_CAPT)) begin
        for (int i = 0; i < 4; i++) begin
          if (operand_q == 3'(i + 1)) begin
            operand_neg_q[i] <= (state_q == ST_CAPT) && ld_neg_q;
          end
        end
        case (operand_q)
          3'd0: begin
            acc_m_q <= load_value[23:0];
            acc_e_q <= load_value[31:24];
          end
          3'd1: begin
            x0_m_q <= load_value[23:0];
            x0_e_q <= load_value[31:24];
          end
          3'd2: begin
            y0_m_q <= load_value[23:0];
            y0_e_q <= load_value[31:24];
          end
          3'd3: begin
            x1_m_q <= load_value[23:0];
            x1_e_q <= load_value[31:24];
          end
          default: begin
            y1_m_q <= load_value[23:0];
            y1_e_q <= load_value[31:24];
          end
        endcase
      end

      case (state_q)
        // TASK START
        ST_IDLE: begin
          if (block_req_q) begin
            block_req_q <= pi_start;
            if (closed_padded[block_interval_q]) begin
              slot_q <= block_interval_q;
              program_q <= P_MEASURE;
              pc_q <= entry_block;
              measure_q <= 1'b1;
              block_exp_q <= EXP_MIN;
              lane_q <= 3'd0;
              word_addr_q <= 7'd0;
              state_q <= ST_FETCH;
            end else begin
              pi_done_q <= 1'b1;
              pi_error_q <= 1'b1;
            end
          end else if (smp_valid) begin
            sample_q <= smp_data[143:0];
            sample_end_q <= smp_data[152];
            slot_q <= open_q;
            if (count_q == 16'd0) begin
              for (int i = 0; i < SLOTS; i++) begin
                if (open_q == 3'(i)) begin
                  closed_q[i] <= 1'b0;
                end
              end
              refresh_q <= 1'b1;
              program_q <= P_OPEN;
              pc_q <= entry_open;
            end else begin
              program_q <= P_SAMPLE;
              pc_q <= entry_sample;
            end
            state_q <= ST_FETCH;
          end
        end

        // FETCH AND DECODE
        ST_FETCH: begin
          ins_q <= rom_data;
          pc_q <= pc_q + 9'd1;
          state_q <= ST_DECODE;
        end

        ST_DECODE: begin
          row_q <= 2'd0;
          col_q <= 2'd0;
          pair_q <= 1'b0;
          count_emit_q <= 8'd0;
          x1_m_q <= 24'sd0;
          x1_e_q <= EXP_MIN;
          y1_m_q <= 24'sd0;
          y1_e_q <= EXP_MIN;
          case (ins_op)
            OP_END: begin
              state_q <= ST_FETCH;
              case (program_q)
                P_OPEN: begin
                  program_q <= P_SAMPLE;
                  pc_q <= entry_sample;
                end
                P_SAMPLE: begin
                  count_q <= count_q + 16'd1;
                  if (sample_end_q) begin
                    program_q <= P_CLOSE;
                    pc_q <= entry_close;
                  end else begin
                    state_q <= ST_IDLE;
                  end
                end
                P_CLOSE: begin
                  for (int i = 0; i < SLOTS; i++) begin
                    if (open_q == 3'(i)) begin
                      closed_q[i] <= 1'b1;
                    end
                  end
                  refresh_q <= 1'b1;
                  open_q <= (open_q == 3'(SLOTS - 1)) ? 3'd0 : open_q + 3'd1;
                  count_q <= 16'd0;
                  state_q <= ST_IDLE;
                end
                P_MEASURE: begin
                  program_q <= P_BLOCK;
                  pc_q <= entry_block;
                  measure_q <= 1'b0;
                  if (block_exp_q == EXP_MIN) begin
                    block_exp_q <= 8'sd0;
                  end
                end
                default: begin
                  state_q <= ST_DRAIN;
                end
              endcase
            end
            OP_CALL: begin
              stack1_q <= stack0_q;
              stack0_q <= pc_q;
              pc_q <= fld_d[8:0];
              state_q <= ST_FETCH;
            end
            OP_RET: begin
              pc_q <= stack0_q;
              stack0_q <= stack1_q;
              state_q <= ST_FETCH;
            end
            OP_ZERO: begin
              state_q <= (fld_c[12:5] == 8'd0) ? ST_FETCH : ST_EMIT;
            end
            OP_EMIT: begin
              operand_q <= 3'd1;
              state_q <= (fld_c[12:5] == 8'd0) ? ST_FETCH : ST_ADDR;
            end
            OP_SEED: begin
              operand_q <= 3'd1;
              state_q <= ST_ADDR;
            end
            default: begin
              operand_q <= 3'd0;
              state_q <= ST_ADDR;
            end
          endcase
        end

        // OPERAND LOAD
        ST_ADDR: begin
          ld_neg_q <= sel_neg;
          ld_half_q <= sel_offset[0];
          ld_macro_q <= sel_offset[1];
          if ((sel_region == REG_SLOT) || (sel_region == REG_LOWER)) begin
            ld_word_q <= slot_word(slot_q) + {2'b00, sel_offset[7:2]};
          end else begin
            ld_word_q <= 8'd240 + {4'd0, sel_offset[5:2]};
          end
          if (sel_immediate) begin
            operand_q <= operand_q + 3'd1;
            state_q <= load_next;
          end else begin
            state_q <= ST_ISSUE;
          end
        end

        ST_ISSUE: begin
          if (!delta_req) begin
            state_q <= ST_CAPT;
          end
        end

        ST_CAPT: begin
          operand_q <= operand_q + 3'd1;
          state_q <= load_next;
        end

        // MULTIPLY
        // The memory port is idle while the pair multiplies, so the destination word
        // is read here and the write needs no read of its own.
        ST_MUL1: begin
          w_half_q <= dest_offset[0];
          w_macro_q <= dest_offset[1];
          w_word_q <= dest_word;
          w_ready_q <= 1'b0;
          mul0_lo_q <= x0_m_q * $signed({1'b0, y0_m_q[11:0]});
          mul0_hi_q <= x0_m_q * $signed(y0_m_q[23:12]);
          mul1_lo_q <= x1_m_q * $signed({1'b0, y1_m_q[11:0]});
          mul1_hi_q <= x1_m_q * $signed(y1_m_q[23:12]);
          mul0_e_q <= 10'(x0_e_q) + 10'(y0_e_q) - 10'sd22;
          mul1_e_q <= 10'(x1_e_q) + 10'(y1_e_q) - 10'sd22;
          product_neg_q <= {operand_neg_q[2] ^ operand_neg_q[3], operand_neg_q[0] ^ operand_neg_q[1]};
          state_q <= ST_MUL2;
        end

        ST_MUL2: begin
          w_early_q <= !delta_req;
          n_v_q <= (50'(mul0_hi_q) <<< 12) + 50'(mul0_lo_q);
          n_e_q <= 11'(mul0_e_q);
          calc_q <= 2'd0;
          state_q <= ST_NA;
        end

        // NORMALIZE
        ST_NA: begin
          w_early_q <= 1'b0;
          if (w_early_q) begin
            w_keep_q <= w_half_q ? term_rdata[w_macro_q][31:0] : term_rdata[w_macro_q][63:32];
            w_ready_q <= 1'b1;
          end
          n_abs_q <= n_v_q[49] ? 50'(-n_v_q) : 50'(n_v_q);
          if (((calc_q == 2'd0) && product_neg_q[0]) || ((calc_q == 2'd1) && product_neg_q[1])) begin
            n_v_q <= -n_v_q;
          end
          state_q <= ST_NB;
        end

        ST_NB: begin
          n_zero_q <= (n_abs_q == 50'd0);
          n_u_q <= n_v_q <<< (6'd48 - n_len);
          n_eo_q <= n_e_q + 11'(n_len) - 11'sd22;
          state_q <= ST_NE;
        end

        ST_NE: begin
          case (calc_q)
            2'd0: begin
              p0_m_q <= norm_m;
              p0_e_q <= norm_e;
              n_v_q <= (50'(mul1_hi_q) <<< 12) + 50'(mul1_lo_q);
              n_e_q <= 11'(mul1_e_q);
              calc_q <= 2'd1;
              state_q <= ST_NA;
              // A missing second product leaves the first as the pair's sum exactly.
              if ((ins_op == OP_EW) || pair_q) begin
                ad_b_m_q <= norm_m;
                ad_b_e_q <= norm_e;
                calc_q <= 2'd3;
                state_q <= ST_ADD1;
              end
            end
            2'd1: begin
              ad_b_m_q <= norm_m;
              ad_b_e_q <= norm_e;
              calc_q <= 2'd2;
              state_q <= ST_ADD1;
            end
            2'd2: begin
              ad_b_m_q <= norm_m;
              ad_b_e_q <= norm_e;
              calc_q <= 2'd3;
              state_q <= ST_ADD1;
            end
            default: begin
              acc_m_q <= norm_m;
              acc_e_q <= norm_e;
              state_q <= ST_POST;
            end
          endcase
        end

        ST_POST: begin
          if ((ins_op == OP_MM) && !pair_q) begin
            pair_q <= 1'b1;
            operand_q <= 3'd1;
            x1_m_q <= 24'sd0;
            x1_e_q <= EXP_MIN;
            y1_m_q <= 24'sd0;
            y1_e_q <= EXP_MIN;
            state_q <= ST_ADDR;
          end else begin
            state_q <= w_ready_q ? ST_WRITE : ST_WADDR;
          end
        end

        // ADD
        ST_ADD1: begin
          // Adding to a zero accumulator gives the normalized addend exactly.
          if ((calc_q == 2'd3) && (acc_m_q == 24'sd0)) begin
            acc_m_q <= ad_b_m;
            acc_e_q <= ad_b_e_q;
            state_q <= ST_POST;
          end else begin
            state_q <= ST_ADD2;
          end
          ad_big_q <= a_first ? ad_a_m : ad_b_m;
          ad_small_q <= a_first ? ad_b_m : ad_a_m;
          ad_top_q <= a_first ? ad_a_e : ad_b_e_q;
          ad_shift_q <= (ad_diff > 9'sd47) ? 6'd47 : ad_diff[5:0];
        end

        ST_ADD2: begin
          n_v_q <= 50'($signed({ad_big_q, 24'd0})) + 50'($signed({ad_small_q, 24'd0}) >>> ad_shift_q);
          n_e_q <= 11'(ad_top_q) - 11'sd24;
          state_q <= ST_NA;
        end

        // SEED
        ST_SEED: begin
          acc_m_q <= seed_m;
          acc_e_q <= seed_e;
          state_q <= ST_WADDR;
        end

        // WRITE BACK
        ST_WADDR: begin
          operand_q <= 3'd0;
          w_half_q <= dest_offset[0];
          w_macro_q <= dest_offset[1];
          w_word_q <= dest_word;
          state_q <= ST_WREAD;
        end

        ST_WREAD: begin
          if (!delta_req) begin
            state_q <= ST_WCAPT;
          end
        end

        ST_WCAPT: begin
          w_keep_q <= w_half_q ? term_rdata[w_macro_q][31:0] : term_rdata[w_macro_q][63:32];
          state_q <= ST_WRITE;
        end

        ST_WRITE: begin
          if (!delta_req) begin
            state_q <= ST_NEXT;
          end
        end

        ST_NEXT: begin
          row_q <= next_row;
          col_q <= next_col;
          pair_q <= 1'b0;
          operand_q <= 3'd0;
          x1_m_q <= 24'sd0;
          x1_e_q <= EXP_MIN;
          y1_m_q <= 24'sd0;
          y1_e_q <= EXP_MIN;
          if (next_done || (ins_op == OP_SEED)) begin
            state_q <= ST_FETCH;
          end else if ((fld_d[4:2] == K_S) && (next_row > next_col)) begin
            state_q <= ST_NEXT;
          end else begin
            state_q <= ST_ADDR;
          end
        end

        // BLOCK OUTPUT
        ST_EMIT: begin
          if (measure_q) begin
            if ((emit_m != 24'sd0) && (emit_e > block_exp_q)) begin
              block_exp_q <= emit_e;
            end
          end
          if (measure_q || !pi_wr_valid_q || pi_wr_ready) begin
            count_emit_q <= count_emit_q + 8'd1;
            operand_q <= 3'd1;
            if (count_emit_q + 8'd1 == fld_c[12:5]) begin
              state_q <= ST_FETCH;
            end else if (ins_op == OP_EMIT) begin
              state_q <= ST_ADDR;
            end
            if (!measure_q) begin
              lane_q <= (lane_q == 3'd4) ? 3'd0 : lane_q + 3'd1;
              for (int i = 0; i < 5; i++) begin
                if (lane_q == 3'(i)) begin
                  lanes_q[24 * i +: 24] <= emit_mant;
                end
              end
              if (lane_q == 3'd4) begin
                pi_wr_valid_q <= 1'b1;
              end
            end
          end
        end

        ST_DRAIN: begin
          if (!pi_wr_valid_q || pi_wr_ready) begin
            pi_done_q <= 1'b1;
            state_q <= ST_IDLE;
          end
        end

        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

endmodule
