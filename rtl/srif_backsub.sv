// Back-substitution of R d = z from the bottom row, streaming the increments.
module srif_backsub #(
  parameter int NUM_CELLS = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     cg_force,

  // CONTROL
  input  logic                     bs_start,
  input  logic                     bs_apply,
  output logic                     bs_done,

  // FACTOR ROW SIZES
  output logic                     bs_size_valid,
  output logic [6:0]               bs_size_row,
  output logic [4:0]               bs_size_headroom,

  // BANK PORTS
  output logic [NUM_CELLS-1:0]     ext_valid,
  output logic [NUM_CELLS-1:0]     ext_we,
  output logic [8*NUM_CELLS-1:0]   ext_addr,
  output logic [128*NUM_CELLS-1:0] ext_wdata,
  input  logic [128*NUM_CELLS-1:0] ext_rdata,

  // RECIPROCAL
  output logic                     rcp_valid,
  output logic [23:0]              rcp_m,
  output logic [7:0]               rcp_e,
  input  logic                     rcp_out_valid,
  input  logic [23:0]              rcp_out_m,
  input  logic [7:0]               rcp_out_e,

  // INCREMENTS
  output logic [63:0]              inc_tdata,
  output logic                     inc_tlast,
  output logic                     inc_tvalid,
  input  logic                     inc_tready
);

  localparam int ROWS       = 84;
  localparam int Z_COLUMN   = 84;
  localparam int BANK_BITS  = (NUM_CELLS > 1) ? $clog2(NUM_CELLS) : 1;
  localparam int ACC_BITS   = 80;
  localparam int EREF_FLOOR = -10;
  localparam int EXP_OFFSET = 66;
  localparam int D_ENTRIES  = (ROWS + NUM_CELLS - 1) / NUM_CELLS;
  localparam int D_BASE     = 256 - (D_ENTRIES + 3) / 4;

  // PACKING CONSTANTS
  function automatic int first_words(int bank, int row);
    int count;
    count = 0;
    for (int k = row; k <= Z_COLUMN; k++) begin
      if (k % NUM_CELLS == bank) begin
        count++;
      end
    end
    return (count + 4) / 5;
  endfunction

  function automatic int bank_total(int bank);
    int total;
    total = 0;
    for (int j = 0; j < ROWS; j++) begin
      total += first_words(bank, j);
    end
    return total;
  endfunction

  // CLOCK GATE
  logic busy;
  logic clk_bs;
  logic gate_enable;

  assign gate_enable = busy || bs_start || bs_done;

  srif_clock_gate u_cg (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (cg_force),
    .clk_gated   (clk_bs)
  );

  // CONTROL STATE
  typedef enum logic [4:0] {
    ST_IDLE,
    ST_SETUP,
    ST_BASE,
    ST_ENTRIES,
    ST_DRAIN,
    ST_NORM_LEAD,
    ST_NORM_SHIFT,
    ST_NORM_ROUND,
    ST_MUL_ISSUE,
    ST_MUL,
    ST_D_LEAD,
    ST_D_SHIFT,
    ST_D_ROUND,
    ST_STORE_READ,
    ST_STORE_WAIT,
    ST_COMMIT,
    ST_FINISH
  } state_t;

  state_t               state;
  logic                 apply;
  logic [6:0]           row;
  logic signed [7:0]    eref;
  logic [7:0]           base [NUM_CELLS];
  logic [2:0]           words [NUM_CELLS];
  logic [BANK_BITS-1:0] first_bank;
  logic [1:0]           out_count;
  logic signed [23:0]   res_mant;
  logic signed [7:0]    res_exp;

  assign busy = (state != ST_IDLE);

  // D STORE LOCATION
  // d(k) is kept in bank k mod NUM_CELLS above the factor rows, four
  // increments a word, entry k div NUM_CELLS in lane (k div NUM_CELLS) mod 4.
  logic [BANK_BITS-1:0] row_bank;
  logic [7:0]           row_store_addr;
  logic [1:0]           row_store_lane;
  logic [6:0]           row_index;

  assign row_bank       = BANK_BITS'(int'(row) % NUM_CELLS);
  assign row_index      = 7'(int'(row) / NUM_CELLS);
  assign row_store_addr = 8'(D_BASE) + {3'd0, row_index[6:2]};
  assign row_store_lane = row_index[1:0];

  // READ ISSUE
  // Banks are read starting with the bank of the diagonal, so the reciprocal
  // is requested by the row's first entry. Each factor word is followed by
  // the two store words that hold the increments of its five columns.
  localparam logic [1:0] KIND_ROW   = 2'd0;
  localparam logic [1:0] KIND_LOW   = 2'd1;
  localparam logic [1:0] KIND_HIGH  = 2'd2;
  localparam logic [1:0] KIND_STORE = 2'd3;

  logic [BANK_BITS:0]   issue_bank_step;
  logic [BANK_BITS-1:0] issue_bank;
  logic [2:0]           issue_word;
  logic [1:0]           issue_part;
  logic                 issue_active;
  logic [1:0]           credits;
  logic                 issue_now;
  logic [6:0]           issue_col0;
  logic [4:0]           issue_store;
  logic [8:0]           issue_store_high;
  logic [7:0]           issue_addr;
  logic                 store_read_now;
  logic                 wb_pending;
  logic [BANK_BITS-1:0] wb_bank;
  logic [7:0]           wb_addr;
  logic [127:0]         wb_data;
  logic                 wb_now;
  logic [2:0]           cur_words;
  logic                 bank_last;

  logic                 rd_valid_q [3];
  logic [1:0]           rd_kind_q [3];
  logic [BANK_BITS-1:0] rd_bank_q [3];
  logic [6:0]           rd_col0_q [3];
  logic [7:0]           rd_addr_q [3];

  logic [BANK_BITS-1:0] ext_bank;
  logic                 ext_req;
  logic                 ext_req_we;
  logic [7:0]           ext_req_addr;

  logic                 fifo_pop;
  logic [1:0]           fifo_count;

  always_comb begin
    issue_bank = BANK_BITS'((int'(first_bank) + int'(issue_bank_step)) % NUM_CELLS);
  end

  assign cur_words      = words[issue_bank];
  assign bank_last      = (int'(issue_bank_step) == NUM_CELLS - 1);
  assign wb_now         = wb_pending;
  assign issue_now      = (state == ST_ENTRIES) && issue_active && !wb_now && (cur_words != 3'd0)
                          && ((issue_part != 2'd0) || (credits != 2'd0));
  assign store_read_now = (state == ST_STORE_READ) && !wb_now;
  assign issue_col0     = row + 7'(issue_bank_step) + 7'(5 * NUM_CELLS) * 7'(issue_word);
  assign issue_store    = 5'(int'(issue_col0) / (4 * NUM_CELLS));
  assign issue_store_high = 9'(D_BASE) + 9'(issue_store) + 9'd1;

  // The high store word of the last factor word can lie past the bank end;
  // its lanes belong to no column, so the address is held at the top.
  always_comb begin
    case (issue_part)
      2'd0:    issue_addr = base[issue_bank] + 8'(issue_word);
      2'd1:    issue_addr = 8'(D_BASE) + {3'd0, issue_store};
      default: issue_addr = issue_store_high[8] ? 8'd255 : issue_store_high[7:0];
    endcase
  end

  // Requests are registered so the bank ports come from flops; write data
  // is taken straight from wb_data, which holds until the write is out.
  always_ff @(posedge clk_bs) begin
    if (rst) begin
      ext_req <= 1'b0;
    end else begin
      ext_req <= issue_now || wb_now || store_read_now;
    end
  end

  always_ff @(posedge clk_bs) begin
    ext_req_we    <= wb_now;
    if (wb_now) begin
      ext_bank     <= wb_bank;
      ext_req_addr <= wb_addr;
    end else if (store_read_now) begin
      ext_bank     <= row_bank;
      ext_req_addr <= row_store_addr;
    end else begin
      ext_bank     <= issue_bank;
      ext_req_addr <= issue_addr;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_CELLS; b++) begin
      ext_valid[b]             = ext_req && (ext_bank == BANK_BITS'(b));
      ext_we[b]                = ext_req_we;
      ext_addr[8*b +: 8]       = ext_req_addr;
      ext_wdata[128*b +: 128]  = wb_data;
    end
  end

  // READ RETURN TRACKING
  always_ff @(posedge clk_bs) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        rd_valid_q[s] <= 1'b0;
      end
    end else begin
      rd_valid_q[0] <= issue_now || (store_read_now && !issue_now);
      rd_valid_q[1] <= rd_valid_q[0];
      rd_valid_q[2] <= rd_valid_q[1];
    end
  end

  always_ff @(posedge clk_bs) begin
    rd_kind_q[0] <= store_read_now ? KIND_STORE : issue_part;
    rd_bank_q[0] <= store_read_now ? row_bank : issue_bank;
    rd_col0_q[0] <= issue_col0;
    rd_addr_q[0] <= issue_addr;
    for (int s = 1; s < 3; s++) begin
      rd_kind_q[s] <= rd_kind_q[s-1];
      rd_bank_q[s] <= rd_bank_q[s-1];
      rd_col0_q[s] <= rd_col0_q[s-1];
      rd_addr_q[s] <= rd_addr_q[s-1];
    end
  end

  // ISSUE COUNTERS
  always_ff @(posedge clk_bs) begin
    if (rst) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - {1'b0, issue_now && issue_part == 2'd0} + {1'b0, fifo_pop};
    end
  end

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      issue_active <= 1'b0;
    end else if (state == ST_BASE && (row[0] || out_count != 2'd2)) begin
      issue_active    <= 1'b1;
      issue_bank_step <= '0;
      issue_word      <= '0;
      issue_part      <= '0;
    end else if (state == ST_ENTRIES && issue_active) begin
      if (cur_words == 3'd0 || (issue_now && issue_part == 2'd2 && issue_word + 3'd1 == cur_words)) begin
        issue_word <= '0;
        issue_part <= '0;
        if (bank_last) begin
          issue_active <= 1'b0;
        end else begin
          issue_bank_step <= issue_bank_step + 1'b1;
        end
      end else if (issue_now && issue_part == 2'd2) begin
        issue_part <= '0;
        issue_word <= issue_word + 3'd1;
      end else if (issue_now) begin
        issue_part <= issue_part + 2'd1;
      end
    end
  end

  // WORD ASSEMBLY
  logic [127:0] ret_word;
  logic         ret_valid;
  logic [1:0]   ret_kind;
  logic [127:0] asm_row;
  logic [6:0]   asm_col0;
  logic [127:0] asm_low;
  logic [159:0] asm_d;
  logic [1:0]   asm_offset;
  logic         fifo_push;
  logic         store_have;

  assign ret_valid = rd_valid_q[2];
  assign ret_kind  = rd_kind_q[2];
  assign fifo_push = ret_valid && (ret_kind == KIND_HIGH);
  assign asm_offset = 2'((int'(asm_col0) / NUM_CELLS) % 4);

  always_comb begin
    ret_word = ext_rdata[128*int'(rd_bank_q[2]) +: 128];
  end

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      logic [2:0] position;
      position = 3'(asm_offset) + 3'(l);
      if (position[2]) begin
        asm_d[32*l +: 32] = ret_word[32*int'(position[1:0]) +: 32];
      end else begin
        asm_d[32*l +: 32] = asm_low[32*int'(position[1:0]) +: 32];
      end
    end
  end

  always_ff @(posedge clk_bs) begin
    if (ret_valid && ret_kind == KIND_ROW) begin
      asm_row  <= ret_word;
      asm_col0 <= rd_col0_q[2];
    end
    // the store word returns only while no factor word is in flight
    if (ret_valid && (ret_kind == KIND_LOW || ret_kind == KIND_STORE)) begin
      asm_low <= ret_word;
    end
  end

  always_ff @(posedge clk_bs) begin
    if (rst || state == ST_STORE_READ) begin
      store_have <= 1'b0;
    end else if (ret_valid && ret_kind == KIND_STORE) begin
      store_have <= 1'b1;
    end
  end

  // WORD FIFO
  logic [127:0] fifo_word [2];
  logic [159:0] fifo_d [2];
  logic [6:0]   fifo_col0 [2];
  logic         fifo_rd;
  logic         fifo_wr;

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      fifo_rd    <= 1'b0;
      fifo_wr    <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= !fifo_wr;
      end
      if (fifo_pop) begin
        fifo_rd <= !fifo_rd;
      end
      fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
    end
  end

  always_ff @(posedge clk_bs) begin
    if (fifo_push) begin
      fifo_word[fifo_wr] <= asm_row;
      fifo_col0[fifo_wr] <= asm_col0;
      fifo_d[fifo_wr]    <= asm_d;
    end
  end

  // BANK WRITES
  // The word of bank 0 that holds z is written back with that lane zeroed
  // as soon as it returns, and each new increment is merged into its store
  // word; issue gives way to either write for one cycle.
  logic       ret_has_z;
  logic [6:0] ret_z_offset;
  logic [2:0] ret_z_lane;
  logic       store_write;

  assign ret_z_offset = 7'(Z_COLUMN) - rd_col0_q[2];
  assign ret_z_lane   = 3'(int'(ret_z_offset) / NUM_CELLS);
  assign ret_has_z    = ret_valid && (ret_kind == KIND_ROW)
                        && (rd_bank_q[2] == BANK_BITS'(Z_COLUMN % NUM_CELLS))
                        && (rd_col0_q[2] <= 7'(Z_COLUMN))
                        && (int'(ret_z_offset) < 5 * NUM_CELLS);
  assign store_write  = (state == ST_COMMIT);

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      wb_pending <= 1'b0;
    end else if ((ret_has_z && apply) || store_write) begin
      wb_pending <= 1'b1;
    end else if (wb_now) begin
      wb_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_bs) begin
    if (store_write) begin
      wb_bank <= row_bank;
      wb_addr <= row_store_addr;
      wb_data <= asm_low;
      for (int lane = 0; lane < 4; lane++) begin
        if (row_store_lane == 2'(lane)) begin
          wb_data[32*lane +: 32] <= {res_exp, res_mant};
        end
      end
    end else if (ret_has_z) begin
      wb_bank <= rd_bank_q[2];
      wb_addr <= rd_addr_q[2];
      wb_data <= ret_word;
      for (int l = 0; l < 5; l++) begin
        if (ret_z_lane == 3'(l)) begin
          wb_data[24*l +: 24] <= 24'd0;
        end
      end
    end
  end

  // ROW SIZE
  // SOLVE_APPLY clears z, so each row's headroom is measured again over its words without
  // z: 20 less the bit length of its largest entry, a negative entry taken as its
  // complement. The figure goes to the boundary's table as the row is committed.
  logic [19:0] row_size;
  logic [19:0] word_size;

  always_comb begin
    word_size = 20'd0;
    for (int l = 0; l < 5; l++) begin
      logic [22:0] magnitude;
      magnitude = ret_word[24*l +: 23] ^ {23{ret_word[24*l + 23]}};
      if (!(ret_has_z && ret_z_lane == 3'(l))) begin
        for (int b = 0; b < 20; b++) begin
          word_size[b] = word_size[b] | (|(magnitude >> b));
        end
      end
    end
  end

  always_ff @(posedge clk_bs) begin
    if (state == ST_SETUP) begin
      row_size <= 20'd0;
    end else if (ret_valid && ret_kind == KIND_ROW) begin
      row_size <= row_size | word_size;
    end
  end

  always_comb begin
    bs_size_headroom = 5'd20;
    for (int b = 0; b < 20; b++) begin
      if (row_size[b]) begin
        bs_size_headroom = 5'(19 - b);
      end
    end
  end

  assign bs_size_valid = (state == ST_COMMIT) && apply;
  assign bs_size_row   = row;

  // SERIALIZER
  logic [2:0]         lane;
  logic [6:0]         lane_col;
  logic               lane_last;
  logic               ent_valid;
  logic signed [23:0] ent_value;
  logic [6:0]         ent_col;
  logic [7:0]         ent_exp;
  logic signed [23:0] ent_d_mant;
  logic signed [7:0]  ent_d_exp;
  logic [23:0]        lane_raw;
  logic [31:0]        lane_d;

  assign lane_col  = fifo_col0[fifo_rd] + 7'(NUM_CELLS) * 7'(lane);
  assign lane_last = (lane == 3'd4) || (lane_col + 7'(NUM_CELLS) > 7'(Z_COLUMN));
  assign fifo_pop  = (fifo_count != 2'd0) && lane_last;
  always_comb begin
    lane_raw = '0;
    lane_d   = '0;
    for (int l = 0; l < 5; l++) begin
      if (lane == 3'(l)) begin
        lane_raw = fifo_word[fifo_rd][24*l +: 24];
        lane_d   = fifo_d[fifo_rd][32*l +: 32];
      end
    end
  end

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      lane      <= '0;
      ent_valid <= 1'b0;
    end else begin
      ent_valid <= (fifo_count != 2'd0);
      if (fifo_count != 2'd0) begin
        lane <= lane_last ? 3'd0 : lane + 3'd1;
      end
    end
  end

  // The code -2^23 is read as -(2^23 - 1).
  always_ff @(posedge clk_bs) begin
    ent_value  <= (lane_raw == 24'h800000) ? -24'sd8388607 : $signed(lane_raw);
    ent_col    <= lane_col;
    ent_exp    <= fifo_word[fifo_rd][127:120];
    ent_d_mant <= $signed(lane_d[23:0]);
    ent_d_exp  <= $signed(lane_d[31:24]);
  end

  // RECIPROCAL REQUEST
  logic signed [7:0]  row_exp;
  logic               rcp_have;
  logic signed [23:0] inv_mant;
  logic signed [7:0]  inv_exp;
  logic               ent_diag;
  logic               ent_z;

  assign ent_diag = ent_valid && (ent_col == row);
  assign ent_z    = ent_valid && (ent_col == 7'(Z_COLUMN));

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      rcp_valid <= 1'b0;
    end else begin
      rcp_valid <= ent_diag;
    end
  end

  always_ff @(posedge clk_bs) begin
    if (ent_diag) begin
      rcp_m   <= ent_value;
      rcp_e   <= ent_exp;
      row_exp <= $signed(ent_exp);
    end
  end

  always_ff @(posedge clk_bs) begin
    if (rst || state == ST_SETUP) begin
      rcp_have <= 1'b0;
    end else if (rcp_out_valid && busy) begin
      rcp_have <= 1'b1;
    end
  end

  always_ff @(posedge clk_bs) begin
    if (rcp_out_valid) begin
      inv_mant <= $signed(rcp_out_m);
      inv_exp  <= $signed(rcp_out_e);
    end
  end

  // MULTIPLIER OPERANDS
  logic               m1_valid;
  logic               m1_final;
  logic signed [23:0] m1_a;
  logic signed [23:0] m1_b;
  logic signed [8:0]  m1_q;
  logic signed [23:0] norm_mant;

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1_final <= 1'b0;
    end else begin
      m1_valid <= (ent_valid && !ent_diag) || (state == ST_MUL_ISSUE);
      m1_final <= (state == ST_MUL_ISSUE);
    end
  end

  always_ff @(posedge clk_bs) begin
    if (state == ST_MUL_ISSUE) begin
      m1_a <= norm_mant;
      m1_b <= inv_mant;
      m1_q <= '0;
    end else if (ent_z) begin
      m1_a <= ent_value;
      m1_b <= 24'sh400000;
      m1_q <= 9'(eref);
    end else begin
      m1_a <= -ent_value;
      m1_b <= ent_d_mant;
      m1_q <= 9'(eref) - 9'(ent_d_exp);
    end
  end

  // MULTIPLIER
  logic               m2_valid;
  logic               m2_final;
  logic signed [36:0] m2_low;
  logic signed [35:0] m2_high;
  logic [6:0]         m2_shift;
  logic               m3_valid;
  logic               m3_final;
  logic signed [47:0] m3_product;
  logic [6:0]         m3_shift;

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      m2_valid <= 1'b0;
      m2_final <= 1'b0;
      m3_valid <= 1'b0;
      m3_final <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      m2_final <= m1_final;
      m3_valid <= m2_valid;
      m3_final <= m2_final;
    end
  end

  always_ff @(posedge clk_bs) begin
    m2_low  <= m1_a * $signed({1'b0, m1_b[11:0]});
    m2_high <= m1_a * $signed(m1_b[23:12]);
    if (m1_q + 9'sd10 < 9'sd0) begin
      m2_shift <= 7'd0;
    end else if (m1_q + 9'sd10 > 9'sd127) begin
      m2_shift <= 7'd127;
    end else begin
      m2_shift <= 7'(m1_q + 9'sd10);
    end
  end

  always_ff @(posedge clk_bs) begin
    m3_product <= (48'(m2_high) <<< 12) + 48'(m2_low);
    m3_shift   <= m2_shift;
  end

  // ALIGNMENT AND ACCUMULATION
  logic               a4_valid;
  logic signed [80:0] a4_shifted;
  logic               a5_valid;
  logic signed [ACC_BITS-1:0] a5_term;
  logic signed [ACC_BITS-1:0] acc;

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      a4_valid <= 1'b0;
      a5_valid <= 1'b0;
    end else begin
      a4_valid <= m3_valid && !m3_final;
      a5_valid <= a4_valid;
    end
  end

  always_ff @(posedge clk_bs) begin
    a4_shifted <= $signed({m3_product, 33'd0}) >>> m3_shift;
    a5_term    <= 80'((a4_shifted + 81'sd1) >>> 1);
  end

  // The accumulator also takes the final product, so one normalizer serves
  // the sum and the increment.
  always_ff @(posedge clk_bs) begin
    if (state == ST_SETUP) begin
      acc <= '0;
    end else if (a5_valid) begin
      acc <= acc + a5_term;
    end else if (m3_valid && m3_final) begin
      acc <= ACC_BITS'(m3_product);
    end
  end

  // NORMALIZATION
  function automatic logic [6:0] lead_position(logic signed [79:0] value);
    logic [79:0] magnitude;
    logic [6:0]  position;
    magnitude = value[79] ? ~value : value;
    position  = 7'h7F;
    for (int b = 0; b < 80; b++) begin
      if (magnitude[b]) begin
        position = 7'(b);
      end
    end
    return position;
  endfunction

  logic [6:0]         norm_sh;
  logic signed [24:0] norm_half;
  logic signed [10:0] d_exp_sum;
  logic signed [10:0] d_exp_full;
  logic [6:0]         acc_lead;
  logic signed [23:0] d_value;

  assign acc_lead = lead_position(acc);
  assign d_value  = norm_mant;

  always_ff @(posedge clk_bs) begin
    case (state)
      ST_NORM_LEAD, ST_D_LEAD: begin
        norm_sh <= (acc_lead == 7'h7F || acc_lead < 7'd21) ? 7'd0 : acc_lead - 7'd21;
      end
      ST_NORM_SHIFT: begin
        norm_half <= 25'($signed({acc, 1'b0}) >>> norm_sh);
      end
      ST_NORM_ROUND: begin
        norm_mant <= 24'((norm_half + 25'sd1) >>> 1);
        d_exp_sum <= 11'(norm_sh) + 11'(eref) + 11'(row_exp) + 11'(inv_exp) - 11'(EXP_OFFSET);
      end
      ST_D_SHIFT: begin
        norm_half  <= 25'($signed({acc, 1'b0}) >>> norm_sh);
        d_exp_full <= d_exp_sum + 11'(norm_sh);
      end
      ST_D_ROUND: begin
        norm_mant <= 24'((norm_half + 25'sd1) >>> 1);
      end
      default: begin
      end
    endcase
  end

  // RESULT
  always_comb begin
    res_mant = d_value;
    res_exp  = 8'(d_exp_full);
    if (d_value == 24'sd0 || d_exp_full < -11'sd128) begin
      res_mant = '0;
      res_exp  = '0;
    end else if (d_exp_full > 11'sd127) begin
      res_mant = d_value[23] ? -24'sd8388607 : 24'sd8388607;
      res_exp  = 8'sd127;
    end
  end

  // OUTPUT QUEUE
  logic [63:0] out_beat [2];
  logic        out_last [2];
  logic        out_rd;
  logic        out_wr;
  logic [31:0] out_high;
  logic        out_push;
  logic        out_pop;

  assign out_push   = (state == ST_COMMIT) && !row[0];
  assign out_pop    = inc_tvalid && inc_tready;
  assign inc_tvalid = (out_count != 2'd0);
  assign inc_tdata  = out_beat[out_rd];
  assign inc_tlast  = out_last[out_rd];

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      out_rd    <= 1'b0;
      out_wr    <= 1'b0;
      out_count <= '0;
    end else begin
      if (out_push) begin
        out_wr <= !out_wr;
      end
      if (out_pop) begin
        out_rd <= !out_rd;
      end
      out_count <= out_count + {1'b0, out_push} - {1'b0, out_pop};
    end
  end

  always_ff @(posedge clk_bs) begin
    if (state == ST_COMMIT && row[0]) begin
      out_high <= {res_exp, res_mant};
    end
    if (out_push) begin
      out_beat[out_wr] <= {res_exp, res_mant, out_high};
      out_last[out_wr] <= (row == 7'd0);
    end
  end

  // SEQUENCE
  logic entries_done;
  logic pipe_empty;

  assign entries_done = !issue_active && (credits == 2'd2) && (fifo_count == 2'd0);
  assign pipe_empty   = !ent_valid && !m1_valid && !m2_valid && !m3_valid && !a4_valid && !a5_valid;

  always_ff @(posedge clk_bs) begin
    if (rst) begin
      state   <= ST_IDLE;
      bs_done <= 1'b0;
    end else begin
      bs_done <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (bs_start) begin
            state <= ST_SETUP;
          end
        end
        ST_SETUP: begin
          state <= ST_BASE;
        end
        ST_BASE: begin
          // an even row finishes a beat, so it starts only with room for it
          if (row[0] || out_count != 2'd2) begin
            state <= ST_ENTRIES;
          end
        end
        ST_ENTRIES: begin
          if (entries_done) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (pipe_empty && rcp_have) begin
            state <= ST_NORM_LEAD;
          end
        end
        ST_NORM_LEAD: state <= ST_NORM_SHIFT;
        ST_NORM_SHIFT: state <= ST_NORM_ROUND;
        ST_NORM_ROUND: state <= ST_MUL_ISSUE;
        ST_MUL_ISSUE: state <= ST_MUL;
        ST_MUL: begin
          if (m3_valid && m3_final) begin
            state <= ST_D_LEAD;
          end
        end
        ST_D_LEAD: state <= ST_D_SHIFT;
        ST_D_SHIFT: state <= ST_D_ROUND;
        ST_D_ROUND: state <= ST_STORE_READ;
        ST_STORE_READ: begin
          if (!wb_now) begin
            state <= ST_STORE_WAIT;
          end
        end
        ST_STORE_WAIT: begin
          if (store_have) begin
            state <= ST_COMMIT;
          end
        end
        ST_COMMIT: begin
          state <= (row == 7'd0) ? ST_FINISH : ST_SETUP;
        end
        default: begin
          if (out_count == 2'd0 && !wb_pending && !ext_req) begin
            state   <= ST_IDLE;
            bs_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ROW AND BASE BOOKKEEPING
  always_ff @(posedge clk_bs) begin
    if (rst) begin
      row  <= '0;
      eref <= 8'(EREF_FLOOR);
    end else if (state == ST_IDLE && bs_start) begin
      apply <= bs_apply;
      row   <= 7'(ROWS - 1);
      eref  <= 8'(EREF_FLOOR);
    end else if (state == ST_COMMIT) begin
      row <= row - 7'd1;
      if (res_mant != 24'sd0 && res_exp > eref) begin
        eref <= res_exp;
      end
    end
  end

  // Row words per bank are counted in SETUP and the bases moved down in BASE.
  always_ff @(posedge clk_bs) begin
    if (state == ST_SETUP) begin
      first_bank <= BANK_BITS'(int'(row) % NUM_CELLS);
      for (int b = 0; b < NUM_CELLS; b++) begin
        int first_col;
        int count;
        first_col = int'(row) + ((b - int'(row) % NUM_CELLS + NUM_CELLS) % NUM_CELLS);
        count     = (first_col <= Z_COLUMN) ? (Z_COLUMN - first_col) / NUM_CELLS + 1 : 0;
        words[b] <= 3'((count + 4) / 5);
      end
    end
    if (state == ST_IDLE && bs_start) begin
      for (int b = 0; b < NUM_CELLS; b++) begin
        base[b] <= 8'(bank_total(b));
      end
    end else if (state == ST_BASE && (row[0] || out_count != 2'd2)) begin
      for (int b = 0; b < NUM_CELLS; b++) begin
        base[b] <= base[b] - 8'(words[b]);
      end
    end
  end

endmodule
