// AXI4-Lite slave on clk_cfg and the register file on clk_core.
module srif_cfg #(
  parameter int NUM_CELLS = 4
) (
  input  logic         clk_cfg,
  input  logic         rst_cfg,
  input  logic         clk,
  input  logic         rst,

  // AXI4-LITE
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  // No register stores write data bits 31:24.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [15:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // COMMANDS
  output logic         cmd_valid,
  output logic [6:0]   cmd_data,         // [3:0] opcode, [6:4] interval
  input  logic         cmd_ready,

  // STATUS AND EVENTS
  input  logic [12:0]  status,
  input  logic [5:0]   err_set,
  input  logic         cnt_cmd_done,
  input  logic         cnt_row_folded,
  input  logic         cnt_frame_started,
  input  logic         cnt_zero_row,
  input  logic [15:0]  last_track,
  input  logic [31:0]  intervals_status,
  input  logic [31:0]  delta_data,

  // REGISTER VALUES
  output logic [23:0]  reg_imu_dt,
  output logic [143:0] reg_bias,
  output logic [359:0] reg_residual,
  output logic [7:0]   reg_residual_exp,
  output logic [215:0] reg_rot_i,
  output logic [7:0]   reg_delta_sel     // [2:0] interval, [7:3] term
);

  localparam logic [1:0]  RESP_OKAY   = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;
  localparam logic [1:0]  RESP_DECERR = 2'd3;
  localparam logic [23:0] IMU_DT_RESET = 24'h10624E;
  localparam int          PARAM_REGS  = 31;

  // CFG DOMAIN

  // CORE RESET SEEN FROM CLK_CFG
  // The synchronized core reset is a clk_core flop, and every clk_cfg edge
  // is also a clk_core edge, so this one flop samples it as an ordinary timed
  // path. The slave reads only this copy, never the core reset itself.
  logic core_down;

  always_ff @(posedge clk_cfg) begin
    core_down <= rst;
  end

  // PHASE TOGGLE
  logic cfg_toggle;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_toggle <= 1'b0;
    end else begin
      cfg_toggle <= !cfg_toggle;
    end
  end

  // AXI STATE
  typedef enum logic [1:0] {
    AX_IDLE,
    AX_BUSY,
    AX_BRESP,
    AX_RRESP
  } axi_state_t;

  axi_state_t  axi_state;
  logic        aw_held;
  logic [15:0] aw_addr;
  logic        w_held;
  logic [23:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [15:0] ar_addr;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        start_write;
  logic        start_read;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        idle_next;

  // Handshake toward the core: req_toggle flips once per access and the
  // payload is held until the answer returns on rsp_toggle.
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [23:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_seen;
  logic        rsp_toggle;
  logic [1:0]  rsp_resp;
  logic [31:0] rsp_rdata;

  // HANDSHAKES AND HAND-OVER
  // A write half held in the slave always goes before a held read, which
  // serves the write first when both were taken in the same cycle.
  assign aw_fire      = cfg_awvalid && cfg_awready;
  assign w_fire       = cfg_wvalid && cfg_wready;
  assign ar_fire      = cfg_arvalid && cfg_arready;
  assign start_write  = (axi_state == AX_IDLE) && !core_down && aw_held && w_held;
  assign start_read   = (axi_state == AX_IDLE) && !core_down && ar_held && !aw_held && !w_held;
  assign aw_held_next = (aw_held || aw_fire) && !start_write;
  assign w_held_next  = (w_held || w_fire) && !start_write;
  assign ar_held_next = (ar_held || ar_fire) && !start_read;

  always_comb begin
    case (axi_state)
      AX_IDLE:  idle_next = !start_write && !start_read;
      AX_BRESP: idle_next = cfg_bready;
      AX_RRESP: idle_next = cfg_rready;
      default:  idle_next = 1'b0;
    endcase
  end

  // READY FLOPS
  // The ready outputs are flops, so each one falls on the clk_cfg edge after
  // the slave sees a reset. A handshake in that last cycle is either cleared
  // with the slave (cfg reset) or held until the core is back (core reset).
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_arready <= 1'b0;
    end else begin
      cfg_awready <= !core_down && idle_next && !aw_held_next;
      cfg_wready  <= !core_down && idle_next && !w_held_next;
      cfg_arready <= !core_down && idle_next && !ar_held_next && !aw_held_next && !w_held_next;
    end
  end

  // HOLD REGISTERS
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (aw_fire) begin
      aw_addr <= cfg_awaddr;
    end
    if (w_fire) begin
      w_data <= cfg_wdata[23:0];
      w_strb <= cfg_wstrb;
    end
    if (ar_fire) begin
      ar_addr <= cfg_araddr;
    end
  end

  // ACCESS AND RESPONSE
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      axi_state  <= AX_IDLE;
      req_toggle <= 1'b0;
      ack_seen   <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      case (axi_state)
        AX_IDLE: begin
          if (start_write) begin
            req_toggle <= !req_toggle;
            req_write  <= 1'b1;
            req_addr   <= aw_addr;
            req_wdata  <= w_data;
            req_wstrb  <= w_strb;
            axi_state  <= AX_BUSY;
          end else if (start_read) begin
            req_toggle <= !req_toggle;
            req_write  <= 1'b0;
            req_addr   <= ar_addr;
            axi_state  <= AX_BUSY;
          end
        end
        AX_BUSY: begin
          if (core_down || (rsp_toggle != ack_seen)) begin
            ack_seen  <= rsp_toggle;
            cfg_bresp <= core_down ? RESP_SLVERR : rsp_resp;
            cfg_rresp <= core_down ? RESP_SLVERR : rsp_resp;
            cfg_rdata <= core_down ? 32'd0 : rsp_rdata;
            if (req_write) begin
              cfg_bvalid <= 1'b1;
              axi_state  <= AX_BRESP;
            end else begin
              cfg_rvalid <= 1'b1;
              axi_state  <= AX_RRESP;
            end
          end
        end
        AX_BRESP: begin
          if (cfg_bready) begin
            cfg_bvalid <= 1'b0;
            axi_state  <= AX_IDLE;
          end
        end
        default: begin
          if (cfg_rready) begin
            cfg_rvalid <= 1'b0;
            axi_state  <= AX_IDLE;
          end
        end
      endcase

      // An access that the core can no longer answer is closed with SLVERR
      // above, and the handshake restarts from zero on both sides.
      if (core_down) begin
        req_toggle <= 1'b0;
        ack_seen   <= 1'b0;
      end
    end
  end

  // CORE DOMAIN

  // PHASE ENABLE
  logic phase_q;
  logic phase_qq;
  logic cfg_tick;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q  <= 1'b0;
      phase_qq <= 1'b0;
    end else begin
      phase_q  <= cfg_toggle;
      phase_qq <= phase_q;
    end
  end

  assign cfg_tick = phase_q ^ phase_qq;

  // ACCESS DETECT
  logic        req_seen;
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [23:0] acc_wdata;
  logic [3:0]  acc_wstrb;

  always_ff @(posedge clk) begin
    if (rst || rst_cfg) begin
      req_seen  <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= 1'b0;
      if (cfg_tick && (req_toggle != req_seen)) begin
        req_seen  <= req_toggle;
        acc_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_tick) begin
      acc_write <= req_write;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
      acc_wstrb <= req_wstrb;
    end
  end

  // DECODE
  typedef enum logic [3:0] {
    RG_NONE,
    RG_ID,
    RG_PARAMS,
    RG_STATUS,
    RG_ERROR,
    RG_COMMAND,
    RG_COUNTS,
    RG_ROWS,
    RG_TRACK,
    RG_DROPPED,
    RG_PARAM24,
    RG_RESIDUAL_EXP,
    RG_INTERVALS,
    RG_DELTA_SEL,
    RG_DELTA_DATA
  } reg_t;

  reg_t       dec_reg;
  logic [5:0] dec_param;
  reg_t       sel_reg;
  logic [5:0] sel_param;
  logic       sel_ro;
  logic [5:0] offset;

  assign offset = acc_addr[7:2];

  always_comb begin
    dec_reg   = RG_NONE;
    dec_param = '0;
    if (acc_addr[1:0] == 2'd0 && acc_addr[15:9] == 7'd0) begin
      if (!acc_addr[8]) begin
        case (acc_addr[7:2])
          6'd0:    dec_reg = RG_ID;
          6'd1:    dec_reg = RG_PARAMS;
          6'd2:    dec_reg = RG_STATUS;
          6'd3:    dec_reg = RG_ERROR;
          6'd4:    dec_reg = RG_COMMAND;
          6'd5:    dec_reg = RG_COUNTS;
          6'd6:    dec_reg = RG_ROWS;
          6'd7:    dec_reg = RG_TRACK;
          6'd8:    dec_reg = RG_DROPPED;
          default: dec_reg = RG_NONE;
        endcase
      end else begin
        if (offset <= 6'd6) begin
          dec_reg   = RG_PARAM24;
          dec_param = offset;
        end else if (offset >= 6'd8 && offset <= 6'd22) begin
          dec_reg   = RG_PARAM24;
          dec_param = offset - 6'd1;
        end else if (offset == 6'd23) begin
          dec_reg = RG_RESIDUAL_EXP;
        end else if (offset >= 6'd24 && offset <= 6'd32) begin
          dec_reg   = RG_PARAM24;
          dec_param = offset - 6'd2;
        end else if (offset == 6'd48) begin
          dec_reg = RG_INTERVALS;
        end else if (offset == 6'd49) begin
          dec_reg = RG_DELTA_SEL;
        end else if (offset == 6'd50) begin
          dec_reg = RG_DELTA_DATA;
        end
      end
    end
  end

  // EXECUTE PIPELINE
  logic        sel_valid;
  logic        sel_write;
  logic        sel_strb_ok;
  logic [23:0] sel_wdata;
  logic        exe_valid;
  logic        exe_command;
  logic [1:0]  exe_resp;
  logic [31:0] exe_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      sel_reg     <= dec_reg;
      sel_param   <= dec_param;
      sel_write   <= acc_write;
      sel_strb_ok <= (acc_wstrb == 4'hF);
      sel_wdata   <= acc_wdata;
      sel_ro      <= (dec_reg == RG_ID) || (dec_reg == RG_PARAMS) || (dec_reg == RG_STATUS)
                     || (dec_reg == RG_COUNTS) || (dec_reg == RG_ROWS) || (dec_reg == RG_TRACK)
                     || (dec_reg == RG_DROPPED) || (dec_reg == RG_INTERVALS)
                     || (dec_reg == RG_DELTA_DATA);
    end
  end

  // REGISTER FILE
  logic [23:0] param24 [PARAM_REGS];
  logic [7:0]  residual_exp;
  logic [2:0]  delta_interval;
  logic [4:0]  delta_term;
  logic [5:0]  error_bits;
  logic [15:0] cmds_accepted;
  logic [15:0] cmds_completed;
  logic [31:0] rows_folded;
  logic [15:0] frames_started;
  logic [15:0] rows_dropped;
  logic [15:0] zero_rows;
  logic        sel_store;
  logic        sel_cmd_good;
  logic        cmd_bad_op;
  logic        cmd_overflow;
  logic [3:0]  sel_opcode;

  assign sel_store    = sel_valid && sel_write && sel_strb_ok && !sel_ro && (sel_reg != RG_NONE);
  assign sel_opcode   = sel_wdata[3:0];
  assign sel_cmd_good = (sel_opcode == 4'd1) || (sel_opcode == 4'd2) || (sel_opcode == 4'd3);
  assign cmd_bad_op   = sel_store && (sel_reg == RG_COMMAND) && !sel_cmd_good;
  assign cmd_overflow = cmd_valid && !cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < PARAM_REGS; i++) begin
        param24[i] <= '0;
      end
      param24[0]     <= IMU_DT_RESET;
      residual_exp   <= '0;
      delta_interval <= '0;
      delta_term     <= '0;
    end else if (sel_store) begin
      case (sel_reg)
        RG_PARAM24: begin
          for (int i = 0; i < PARAM_REGS; i++) begin
            if (sel_param == 6'(i)) begin
              param24[i] <= sel_wdata[23:0];
            end
          end
        end
        RG_RESIDUAL_EXP: residual_exp <= sel_wdata[7:0];
        RG_DELTA_SEL: begin
          delta_interval <= sel_wdata[2:0];
          delta_term     <= sel_wdata[12:8];
        end
        default: begin
        end
      endcase
    end
  end

  // ERRORS AND COUNTS
  logic [5:0] error_clear;
  logic [5:0] error_raise;

  assign error_clear = (sel_store && sel_reg == RG_ERROR) ? sel_wdata[5:0] : 6'd0;
  assign error_raise = err_set | {4'd0, cmd_bad_op, cmd_overflow};

  always_ff @(posedge clk) begin
    if (rst) begin
      error_bits     <= '0;
      cmds_accepted  <= '0;
      cmds_completed <= '0;
      rows_folded    <= '0;
      frames_started <= '0;
      rows_dropped   <= '0;
      zero_rows      <= '0;
    end else begin
      error_bits     <= (error_bits & ~error_clear) | error_raise;
      cmds_accepted  <= cmds_accepted + {15'd0, cmd_valid && cmd_ready};
      cmds_completed <= cmds_completed + {15'd0, cnt_cmd_done};
      rows_folded    <= rows_folded + {31'd0, cnt_row_folded};
      frames_started <= frames_started + {15'd0, cnt_frame_started};
      rows_dropped   <= rows_dropped + {15'd0, err_set[2]} + {15'd0, err_set[3]};
      zero_rows      <= zero_rows + {15'd0, cnt_zero_row};
    end
  end

  // COMMAND OFFER
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= sel_store && (sel_reg == RG_COMMAND) && sel_cmd_good;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      cmd_data <= {sel_wdata[10:8], sel_wdata[3:0]};
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (sel_reg)
      RG_ID:           read_value = 32'h53524946;
      RG_PARAMS:       read_value = {12'd0, 4'd5, 8'd84, 4'd0, 4'(NUM_CELLS)};
      RG_STATUS:       read_value = {19'd0, status};
      RG_ERROR:        read_value = {26'd0, error_bits};
      RG_COUNTS:       read_value = {cmds_completed, cmds_accepted};
      RG_ROWS:         read_value = rows_folded;
      RG_TRACK:        read_value = {frames_started, last_track};
      RG_DROPPED:      read_value = {zero_rows, rows_dropped};
      RG_PARAM24: begin
        for (int i = 0; i < PARAM_REGS; i++) begin
          if (sel_param == 6'(i)) begin
            read_value = {8'd0, param24[i]};
          end
        end
      end
      RG_RESIDUAL_EXP: read_value = {24'd0, residual_exp};
      RG_INTERVALS:    read_value = intervals_status & 32'hFFFF01FF;
      RG_DELTA_SEL:    read_value = {19'd0, delta_term, 5'd0, delta_interval};
      RG_DELTA_DATA:   read_value = delta_data;
      default:         read_value = '0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      exe_valid <= 1'b0;
    end else begin
      exe_valid <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      exe_command <= sel_store && (sel_reg == RG_COMMAND) && sel_cmd_good;
      exe_rdata   <= sel_write ? 32'd0 : read_value;
      if (sel_reg == RG_NONE) begin
        exe_resp <= RESP_DECERR;
      end else if (sel_write && (!sel_strb_ok || sel_ro)) begin
        exe_resp <= RESP_SLVERR;
      end else if (sel_write && (sel_reg == RG_COMMAND) && !sel_cmd_good) begin
        exe_resp <= RESP_SLVERR;
      end else begin
        exe_resp <= RESP_OKAY;
      end
    end
  end

  // The response toggle is cleared by the slave's copy of the core reset,
  // not by the core reset itself. Cleared any earlier, it could change under
  // a slave that does not yet know of the reset and pass as a response.
  always_ff @(posedge clk) begin
    if (core_down || rst_cfg) begin
      rsp_toggle <= 1'b0;
    end else if (exe_valid) begin
      rsp_toggle <= !rsp_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (exe_valid) begin
      rsp_rdata <= exe_rdata;
      rsp_resp  <= (exe_command && !cmd_ready) ? RESP_SLVERR : exe_resp;
    end
  end

  // REGISTER OUTPUTS
  assign reg_imu_dt       = param24[0];
  assign reg_residual_exp = residual_exp;
  assign reg_delta_sel    = {delta_term, delta_interval};

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      reg_bias[24*i +: 24] = param24[1 + i];
    end
    for (int i = 0; i < 15; i++) begin
      reg_residual[24*i +: 24] = param24[7 + i];
    end
    for (int i = 0; i < 9; i++) begin
      reg_rot_i[24*i +: 24] = param24[22 + i];
    end
  end

endmodule
