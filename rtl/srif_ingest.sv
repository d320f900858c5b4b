// Measurement row ingest into the staging ring of S0 and S1.
module srif_ingest (
  input  logic         clk,
  input  logic         rst,

  // MEASUREMENT STREAM
  // Reserved bits 127:113 of a beat are not checked.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] meas_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  meas_tuser,
  input  logic         meas_tlast,
  input  logic         meas_tvalid,
  output logic         meas_tready,

  // STAGING PORT
  input  logic         stg_req,
  input  logic         stg_we,
  input  logic         stg_mem,
  input  logic [7:0]   stg_addr,
  input  logic [127:0] stg_wdata,
  output logic         stg_gnt,
  output logic         stg_rvalid,
  output logic [127:0] stg_rdata,

  // RING STATE
  output logic [4:0]   ring_count,
  output logic [4:0]   ring_head,
  input  logic         ring_pop,

  // EVENTS
  output logic         err_row_format,
  output logic         zero_row
);

  localparam int SLOTS      = 21;
  localparam int SLOTS_S0   = 14;
  localparam int SLOT_WORDS = 18;
  localparam int LAST_COL   = 84;

  // SKID BUFFER
  localparam int BEAT_BITS = 113 + 16 + 1;

  logic [BEAT_BITS-1:0] skid_entry [2];
  logic                 skid_rd;
  logic                 skid_wr;
  logic [1:0]           skid_count;
  logic                 skid_pop;
  logic                 skid_push;
  logic                 ring_full;
  logic [BEAT_BITS-1:0] beat;
  logic                 beat_valid;

  assign ring_full   = (ring_count == 5'(SLOTS));
  assign meas_tready = !rst && (skid_count != 2'd2) && !ring_full;
  assign skid_push   = meas_tvalid && meas_tready;
  assign beat_valid  = (skid_count != 2'd0);
  assign beat        = skid_entry[skid_rd];

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_rd    <= 1'b0;
      skid_wr    <= 1'b0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_wr <= !skid_wr;
      end
      if (skid_pop) begin
        skid_rd <= !skid_rd;
      end
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_wr] <= {meas_tlast, meas_tuser, meas_tdata[112:0]};
    end
  end

  // BEAT FIELDS
  logic [23:0] beat_entry [4];
  logic [7:0]  beat_exp;
  logic [6:0]  beat_col;
  logic        beat_fs;
  logic        beat_fe;
  logic [15:0] beat_track;
  logic        beat_last;

  // The code -2^23 is read as -(2^23 - 1) so that no stage ever sees it.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_entry[i] = beat[24*i +: 24];
      if (beat_entry[i] == 24'h800000) begin
        beat_entry[i] = 24'h800001;
      end
    end
  end

  assign beat_exp   = beat[103:96];
  assign beat_col   = beat[110:104];
  assign beat_fs    = beat[111];
  assign beat_fe    = beat[112];
  assign beat_track = beat[128:113];
  assign beat_last  = beat[129];

  // ROW STATE
  typedef enum logic [1:0] {
    PH_RUN,
    PH_FLUSH,
    PH_HEADER,
    PH_COMMIT
  } phase_t;

  phase_t      phase;
  logic        synced;
  logic        row_start;
  logic        row_active;
  logic        row_bad;
  logic        have_prev;
  logic [6:0]  prev_col;
  logic [7:0]  row_exp;
  logic        row_fs;
  logic        row_fe;
  logic [15:0] row_track;
  logic        nz_found;
  logic [6:0]  first_nz;
  logic [4:0]  cur_word;
  logic [6:0]  cur_base;
  logic [23:0] cur_lane [5];

  // WRITER
  logic         wr_pend;
  logic         wr_mem;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic         wr_header;
  logic         wr_fire;
  logic         wr_free;
  logic         wr_load;
  logic [127:0] wr_load_data;
  logic [7:0]   wr_load_addr;
  logic         wr_load_header;

  // RING POINTERS
  logic [4:0] tail_slot;
  logic       tail_mem;
  logic [7:0] tail_base;
  logic       commit;

  // MERGE
  logic [23:0] merge_lane [5];
  logic [6:0]  word_end;
  logic        beat_ahead;
  logic        beat_spans;
  logic        beat_error;
  logic        merge_nz;
  logic [6:0]  merge_first;

  assign word_end   = cur_base + 7'd5;
  assign beat_ahead = (beat_col >= word_end);
  assign beat_spans = (beat_col + 7'd3 >= word_end) && (word_end <= 7'(LAST_COL));
  assign beat_error = (beat_col > 7'(LAST_COL)) || (have_prev && (beat_col < prev_col + 7'd4));

  always_comb begin
    merge_nz    = 1'b0;
    merge_first = '0;
    for (int l = 4; l >= 0; l--) begin
      logic [6:0] column;
      logic [6:0] offset;
      column        = cur_base + 7'(l);
      offset        = column - beat_col;
      merge_lane[l] = cur_lane[l];
      if ((column >= beat_col) && (offset < 7'd4) && (column <= 7'(LAST_COL))) begin
        merge_lane[l] = beat_entry[offset[1:0]];
      end
      if ((merge_lane[l] != 24'd0) && (column < 7'(LAST_COL))) begin
        merge_nz    = 1'b1;
        merge_first = column;
      end
    end
  end

  // ROW SEQUENCING
  logic do_init;
  logic do_drop;
  logic do_error;
  logic do_skip;
  logic do_advance;
  logic do_merge_write;
  logic do_merge_keep;
  logic do_flush;
  logic do_header;
  logic flush_last;

  assign wr_free    = !wr_pend || wr_fire;
  assign flush_last = (cur_word == 5'd17);

  always_comb begin
    do_init        = 1'b0;
    do_drop        = 1'b0;
    do_error       = 1'b0;
    do_skip        = 1'b0;
    do_advance     = 1'b0;
    do_merge_write = 1'b0;
    do_merge_keep  = 1'b0;
    do_flush       = 1'b0;
    do_header      = 1'b0;
    if (phase == PH_RUN && beat_valid) begin
      if (!row_active) begin
        if (synced || (row_start && beat_fs)) begin
          do_init = !ring_full;
        end else begin
          do_drop = 1'b1;
        end
      end else if (row_bad) begin
        do_skip = 1'b1;
      end else if (beat_error) begin
        do_error = 1'b1;
      end else if (beat_ahead) begin
        do_advance = wr_free;
      end else if (beat_spans) begin
        do_merge_write = wr_free;
      end else begin
        do_merge_keep = 1'b1;
      end
    end
    if (phase == PH_FLUSH) begin
      do_flush = wr_free;
    end
    if (phase == PH_HEADER) begin
      do_header = wr_free;
    end
  end

  assign skid_pop = do_drop || do_skip || do_error || do_merge_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase      <= PH_RUN;
      synced     <= 1'b0;
      row_start  <= 1'b1;
      row_active <= 1'b0;
      row_bad    <= 1'b0;
      have_prev  <= 1'b0;
      nz_found   <= 1'b0;
    end else begin
      if (do_drop) begin
        row_start <= beat_last;
      end

      if (do_init) begin
        synced     <= 1'b1;
        row_active <= 1'b1;
        row_bad    <= 1'b0;
        have_prev  <= 1'b0;
        nz_found   <= 1'b0;
      end

      if (do_merge_keep || do_merge_write) begin
        if (!nz_found && merge_nz) begin
          nz_found <= 1'b1;
        end
      end

      if (do_error) begin
        row_bad <= 1'b1;
      end

      if (do_skip || do_error || do_merge_keep) begin
        have_prev <= 1'b1;
        if (beat_last) begin
          row_active <= 1'b0;
          row_start  <= 1'b1;
          // A zero row is still staged when it carries a frame flag, so the
          // sequencer sees the flag. Its header names column 84 as first.
          if (!(row_bad || do_error) && (nz_found || merge_nz || row_fs || row_fe)) begin
            phase <= PH_FLUSH;
          end
        end
      end

      if (do_flush && flush_last) begin
        phase <= PH_HEADER;
      end

      if (do_header) begin
        phase <= PH_COMMIT;
      end

      if (commit) begin
        phase <= PH_RUN;
      end
    end
  end

  // ROW FIELDS AND CURRENT WORD
  always_ff @(posedge clk) begin
    if (do_init) begin
      row_exp   <= beat_exp;
      row_fs    <= beat_fs;
      row_fe    <= beat_fe;
      row_track <= beat_track;
      cur_word  <= 5'd1;
      cur_base  <= '0;
      for (int l = 0; l < 5; l++) begin
        cur_lane[l] <= '0;
      end
    end

    if (do_skip || do_error || do_merge_keep) begin
      prev_col <= beat_col;
    end

    if ((do_merge_keep || do_merge_write) && !nz_found && merge_nz) begin
      first_nz <= merge_first;
    end

    if (do_merge_keep) begin
      for (int l = 0; l < 5; l++) begin
        cur_lane[l] <= merge_lane[l];
      end
    end

    if (do_advance || do_merge_write || do_flush) begin
      cur_word <= cur_word + 5'd1;
      cur_base <= word_end;
      for (int l = 0; l < 5; l++) begin
        cur_lane[l] <= '0;
      end
    end
  end

  // WRITE REQUESTS
  always_comb begin
    wr_load        = do_advance || do_merge_write || do_flush || do_header;
    wr_load_addr   = tail_base + (do_header ? 8'd0 : {3'd0, cur_word});
    wr_load_header = do_header;
    wr_load_data   = '0;
    wr_load_data[127:120] = row_exp;
    if (do_header) begin
      wr_load_data[30:24] = nz_found ? first_nz : 7'(LAST_COL);
      wr_load_data[31]    = row_fs;
      wr_load_data[32]    = row_fe;
      wr_load_data[48:33] = row_track;
    end else if (do_merge_write) begin
      for (int l = 0; l < 5; l++) begin
        wr_load_data[24*l +: 24] = merge_lane[l];
      end
    end else begin
      for (int l = 0; l < 5; l++) begin
        wr_load_data[24*l +: 24] = cur_lane[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pend <= 1'b0;
    end else if (wr_load) begin
      wr_pend <= 1'b1;
    end else if (wr_fire) begin
      wr_pend <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_load) begin
      wr_mem    <= tail_mem;
      wr_addr   <= wr_load_addr;
      wr_data   <= wr_load_data;
      wr_header <= wr_load_header;
    end
  end

  // RING
  assign commit = wr_fire && wr_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_count <= '0;
      ring_head  <= '0;
      tail_slot  <= '0;
      tail_mem   <= 1'b0;
      tail_base  <= '0;
    end else begin
      ring_count <= ring_count + {4'd0, commit} - {4'd0, ring_pop};
      if (ring_pop) begin
        ring_head <= (ring_head == 5'(SLOTS - 1)) ? 5'd0 : ring_head + 5'd1;
      end
      if (commit) begin
        if (tail_slot == 5'(SLOTS - 1)) begin
          tail_slot <= '0;
          tail_mem  <= 1'b0;
          tail_base <= '0;
        end else if (tail_slot == 5'(SLOTS_S0 - 1)) begin
          tail_slot <= tail_slot + 5'd1;
          tail_mem  <= 1'b1;
          tail_base <= '0;
        end else begin
          tail_slot <= tail_slot + 5'd1;
          tail_base <= tail_base + 8'(SLOT_WORDS);
        end
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      err_row_format <= 1'b0;
      zero_row       <= 1'b0;
    end else begin
      err_row_format <= do_error;
      zero_row       <= (do_skip || do_error || do_merge_keep) && beat_last
                        && !(row_bad || do_error) && !(nz_found || merge_nz);
    end
  end

  // STAGING MEMORY ACCESS
  // Requests from the port are registered first, so the macro inputs come
  // straight from flops; the port has every cycle it asks for.
  logic         seq_valid;
  logic         seq_we;
  logic         seq_mem;
  logic [7:0]   seq_addr;
  logic [127:0] seq_wdata;
  logic         rd_pend;
  logic         rd_mem;

  assign stg_gnt = stg_req && !rst;
  assign wr_fire = wr_pend && !seq_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_valid <= 1'b0;
      rd_pend   <= 1'b0;
    end else begin
      seq_valid <= stg_req;
      rd_pend   <= seq_valid && !seq_we;
    end
  end

  always_ff @(posedge clk) begin
    seq_we    <= stg_we;
    seq_mem   <= stg_mem;
    seq_addr  <= stg_addr;
    seq_wdata <= stg_wdata;
    rd_mem    <= seq_mem;
  end

  logic         mem_ce [2];
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata [2];

  assign mem_we    = seq_valid ? seq_we : 1'b1;
  assign mem_addr  = seq_valid ? seq_addr : wr_addr;
  assign mem_wdata = seq_valid ? seq_wdata : wr_data;
  assign mem_ce[0] = seq_valid ? !seq_mem : (wr_pend && !wr_mem);
  assign mem_ce[1] = seq_valid ? seq_mem : (wr_pend && wr_mem);

  srif_sram_256x128 u_stage0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata[0])
  );

  srif_sram_256x128 u_stage1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata[1])
  );

  assign stg_rvalid = rd_pend;
  assign stg_rdata  = rd_mem ? mem_rdata[1] : mem_rdata[0];

endmodule
