// Four-entry asynchronous FIFO carrying IMU samples from clk_imu to clk_core.
module srif_imu_link (
  // WRITE SIDE
  input  logic         clk_imu,
  input  logic         imu_rst,
  input  logic         core_rst_imu,
  input  logic [159:0] imu_data,
  input  logic         imu_valid,
  output logic         imu_ready,

  // READ SIDE
  input  logic         clk,
  input  logic         rst,
  input  logic         imu_rst_core,
  output logic         smp_valid,
  output logic [159:0] smp_data,
  input  logic         smp_ready
);

  // CLEARS
  logic wr_clear;
  logic rd_clear;

  assign wr_clear = imu_rst || core_rst_imu;
  assign rd_clear = rst || imu_rst_core;

  // ALIVE HANDSHAKE
  // Each side runs only after it has seen the other side go through a clear
  // and come back, so a one-sided reset never leaves a stale pointer behind.
  logic wr_alive;
  logic rd_alive;
  logic wr_alive_core;
  logic rd_alive_imu;
  logic wr_run;
  logic rd_run;
  logic rd_down_seen;
  logic wr_down_seen;

  always_ff @(posedge clk_imu) begin
    wr_alive <= !wr_clear;
  end

  always_ff @(posedge clk) begin
    rd_alive <= !rd_clear;
  end

  srif_sync #(.WIDTH(1)) u_sync_rd_alive (
    .clk (clk_imu),
    .rst (1'b0),
    .d   (rd_alive),
    .q   (rd_alive_imu)
  );

  srif_sync #(.WIDTH(1)) u_sync_wr_alive (
    .clk (clk),
    .rst (1'b0),
    .d   (wr_alive),
    .q   (wr_alive_core)
  );

  // A side latches the other side's clear whenever it sees it, and the
  // latch is used up when the side starts.
  logic wr_start;
  logic rd_start;

  assign wr_start = !wr_clear && !wr_run && rd_down_seen && rd_alive_imu;
  assign rd_start = !rd_clear && !rd_run && wr_down_seen && wr_alive_core;

  always_ff @(posedge clk_imu) begin
    if (!rd_alive_imu) begin
      rd_down_seen <= 1'b1;
    end else if (wr_start) begin
      rd_down_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk_imu) begin
    if (wr_clear) begin
      wr_run <= 1'b0;
    end else if (wr_start) begin
      wr_run <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!wr_alive_core) begin
      wr_down_seen <= 1'b1;
    end else if (rd_start) begin
      wr_down_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_clear) begin
      rd_run <= 1'b0;
    end else if (rd_start) begin
      rd_run <= 1'b1;
    end
  end

  // STORAGE AND WRITE POINTER
  logic [159:0] entry [4];
  logic [2:0]   wr_bin;
  logic [2:0]   wr_gray;
  logic [2:0]   rd_gray_imu;
  logic         full;
  logic         push;

  assign full      = (wr_gray == {~rd_gray_imu[2:1], rd_gray_imu[0]});
  assign imu_ready = wr_run && !full && !wr_clear;
  assign push      = imu_valid && imu_ready;

  always_ff @(posedge clk_imu) begin
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin  <= wr_bin + 3'd1;
      wr_gray <= (wr_bin + 3'd1) ^ ((wr_bin + 3'd1) >> 1);
    end
  end

  always_ff @(posedge clk_imu) begin
    if (push) begin
      entry[wr_bin[1:0]] <= imu_data;
    end
  end

  // POINTER CROSSINGS
  logic [2:0] rd_gray;
  logic [2:0] wr_gray_core;

  srif_sync #(.WIDTH(3)) u_sync_wr_gray (
    .clk (clk),
    .rst (rd_clear),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  srif_sync #(.WIDTH(3)) u_sync_rd_gray (
    .clk (clk_imu),
    .rst (wr_clear),
    .d   (rd_gray),
    .q   (rd_gray_imu)
  );

  // READ SIDE
  logic [2:0]   rd_bin;
  logic         empty;
  logic         pop;
  logic         out_valid;
  logic [159:0] out_data;

  assign empty = (rd_gray == wr_gray_core);
  assign pop   = rd_run && !empty && (!out_valid || smp_ready);

  always_ff @(posedge clk) begin
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin  <= rd_bin + 3'd1;
      rd_gray <= (rd_bin + 3'd1) ^ ((rd_bin + 3'd1) >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_clear) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (smp_ready) begin
      out_valid <= 1'b0;
    end
  end

  // The entry is stable here: its pointer crossed two flops after the write.
  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= entry[rd_bin[1:0]];
    end
  end

  assign smp_valid = out_valid && !rd_clear;
  assign smp_data  = out_data;

endmodule
