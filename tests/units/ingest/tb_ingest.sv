// Unit testbench of srif_ingest against the row ingest model.
module tb;

  localparam int MAX_BEATS = 8192;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [127:0] meas_tdata = '0;
  logic [15:0]  meas_tuser = '0;
  logic         meas_tlast = 1'b0;
  logic         meas_tvalid = 1'b0;
  logic         meas_tready;
  logic         stg_req = 1'b0;
  logic         stg_we = 1'b0;
  logic         stg_mem = 1'b0;
  logic [7:0]   stg_addr = '0;
  logic [127:0] stg_wdata = '0;
  logic         stg_gnt;
  logic         stg_rvalid;
  logic [127:0] stg_rdata;
  logic [4:0]   ring_count;
  logic [4:0]   ring_head;
  logic         ring_pop = 1'b0;
  logic         err_row_format;
  logic         zero_row;

  srif_ingest dut (.*);

  always #5 clk = !clk;

  // STIMULUS FILES
  logic [127:0] beat_mem [3*MAX_BEATS];
  int           beat_total;
  int           out_file;
  string        beat_path;
  string        out_path;
  int           gap_percent;
  int           hold_cycles;

  initial begin
    if (!$value$plusargs("beats=%s", beat_path)) beat_path = "beats.hex";
    if (!$value$plusargs("out=%s", out_path)) out_path = "rows.out";
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 3000;
    if (!$value$plusargs("count=%d", beat_total)) beat_total = 0;
    $readmemh(beat_path, beat_mem);
    out_file = $fopen(out_path, "w");
  end

  // ROW DRIVER
  int beat_index = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (meas_tready) begin
        $fdisplay(out_file, "FAIL meas_tready high in reset");
      end
    end else if (meas_tvalid && !meas_tready) begin
      // hold the beat
    end else if (beat_index < beat_total && ($urandom_range(99) >= gap_percent)) begin
      meas_tvalid <= 1'b1;
      meas_tdata  <= beat_mem[3*beat_index];
      meas_tuser  <= beat_mem[3*beat_index+1][15:0];
      meas_tlast  <= beat_mem[3*beat_index+2][0];
      beat_index  <= beat_index + 1;
    end else begin
      meas_tvalid <= 1'b0;
    end
  end

  // SEQUENCER SIDE
  int          read_tag [$];
  logic [127:0] row_word [18];
  int          row_words_got = 0;
  int          row_words_asked = 0;
  logic        reading = 1'b0;
  int          block_addr = 0;
  logic        block_filled = 1'b0;
  logic        block_checking = 1'b0;
  int          block_check_addr = 0;
  int          block_errors = 0;
  int          rows_out = 0;
  int          idle_cycles = 0;
  int          format_count = 0;
  int          zero_count = 0;
  int          full_cycles = 0;
  logic [4:0]  head_slot;

  function automatic logic [127:0] block_pattern(int addr);
    return {addr[7:0], 24'h5a5a00, addr[7:0], 88'h0123456789abcdef012345} ^ {4{32'(addr * 32'h9e3779b1)}};
  endfunction

  function automatic logic [8:0] slot_word(logic [4:0] slot, int word);
    if (slot < 14) return {1'b0, 8'(18 * slot + word)};
    return {1'b1, 8'(18 * (slot - 14) + word)};
  endfunction

  always @(posedge clk) begin
    stg_req  <= 1'b0;
    stg_we   <= 1'b0;
    ring_pop <= 1'b0;
    if (!rst) begin
      if (err_row_format) format_count++;
      if (zero_row) zero_count++;
      if (ring_count > 5'd21) $fdisplay(out_file, "FAIL ring count %0d", ring_count);
      if (ring_count == 5'd21) full_cycles++;
      if (ring_count == 5'd21 && meas_tready) $fdisplay(out_file, "FAIL meas_tready high with the ring full");
      if (stg_req && !stg_gnt) $fdisplay(out_file, "FAIL staging request not granted");

      if (stg_rvalid) begin
        int tag;
        tag = read_tag.pop_front();
        if (tag >= 1000) begin
          if (stg_rdata !== block_pattern(tag - 1000)) begin
            $fdisplay(out_file, "FAIL block word %0d changed", tag - 1000);
          end
        end else if (tag >= 0) begin
          row_word[tag] = stg_rdata;
          row_words_got++;
        end
      end

      if (!block_filled) begin
        stg_req   <= 1'b1;
        stg_we    <= 1'b1;
        stg_mem   <= 1'b1;
        stg_addr  <= 8'(126 + block_addr);
        stg_wdata <= block_pattern(126 + block_addr);
        block_addr++;
        if (block_addr == 120) block_filled = 1'b1;
      end else if (block_checking) begin
        if (block_check_addr < 120) begin
          stg_req  <= 1'b1;
          stg_mem  <= 1'b1;
          stg_addr <= 8'(126 + block_check_addr);
          read_tag.push_back(1000 + 126 + block_check_addr);
          block_check_addr++;
        end
      end else if (reading && row_words_asked < 18) begin
        logic [8:0] where;
        where = slot_word(head_slot, row_words_asked);
        stg_req  <= 1'b1;
        stg_mem  <= where[8];
        stg_addr <= where[7:0];
        read_tag.push_back(row_words_asked);
        row_words_asked++;
      end else if (reading && row_words_got == 18) begin
        $fwrite(out_file, "ROW");
        for (int w = 0; w < 18; w++) $fwrite(out_file, " %032x", row_word[w]);
        $fwrite(out_file, "\n");
        ring_pop <= 1'b1;
        reading = 1'b0;
        rows_out++;
      end else if (!reading && !ring_pop && ring_count != 0 && cycle > hold_cycles) begin
        reading = 1'b1;
        head_slot = ring_head;
        row_words_asked = 0;
        row_words_got = 0;
      end else if ($urandom_range(99) < 20) begin
        stg_req  <= 1'b1;
        stg_mem  <= 1'($urandom_range(1));
        stg_addr <= 8'($urandom_range(255));
        read_tag.push_back(-1);
      end

      if (beat_index == beat_total && !meas_tvalid && ring_count == 0 && !reading) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
      if (idle_cycles == 200 && !block_checking) begin
        block_checking = 1'b1;
      end
    end
  end

  // RUN CONTROL
  initial begin
    repeat (30) @(posedge clk);
    rst = 1'b0;
    wait (block_checking && block_check_addr == 120);
    repeat (10) @(posedge clk);
    if (hold_cycles > 0 && full_cycles == 0) $fdisplay(out_file, "FAIL the ring never filled");
    $fdisplay(out_file, "COUNTS %0d %0d", format_count, zero_count);
    $fclose(out_file);
    $display("tb_ingest: %0d beats, %0d rows read out, %0d cycles with the ring full", beat_total, rows_out, full_cycles);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL timeout");
    $fatal(1, "timeout");
  end

endmodule
