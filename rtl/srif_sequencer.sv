// Marginalization sequencer: command queue, frame order, row loads, block, move, solve and clear order.
module srif_sequencer #(
  parameter int NUM_CELLS = 4
) (
  input  logic                     clk,
  input  logic                     rst,

  // COMMAND QUEUE
  input  logic                     cmd_valid,
  input  logic [6:0]               cmd_data,        // [3:0] opcode, [6:4] interval
  output logic                     cmd_ready,

  // STATUS AND EVENTS
  output logic [12:0]              status,          // STATUS bits 12:0
  output logic                     ev_cmd_done,
  output logic                     ev_row_folded,
  output logic                     ev_frame_started,
  output logic [15:0]              last_track,
  output logic                     ev_frame_order,  // ERROR[3]
  output logic                     ev_no_interval,  // ERROR[4]

  // STAGING PORT
  output logic                     stg_req,
  output logic                     stg_we,
  output logic                     stg_mem,
  output logic [7:0]               stg_addr,
  output logic [127:0]             stg_wdata,
  input  logic                     stg_gnt,
  input  logic                     stg_rvalid,
  input  logic [127:0]             stg_rdata,
  input  logic [4:0]               ring_count,
  input  logic [4:0]               ring_head,
  output logic                     ring_pop,

  // BOUNDARY BLOCK CLIENT
  input  logic                     bd_stg_req,
  input  logic                     bd_stg_we,
  input  logic [7:0]               bd_stg_addr,     // S1 word
  input  logic [127:0]             bd_stg_wdata,
  output logic                     bd_stg_gnt,
  output logic                     bd_stg_rvalid,

  // CELL BLOCK CLIENTS
  input  logic [NUM_CELLS-1:0]     cell_stg_req,
  input  logic [NUM_CELLS-1:0]     cell_stg_we,
  input  logic [8*NUM_CELLS-1:0]   cell_stg_addr,   // S1 word per cell
  input  logic [128*NUM_CELLS-1:0] cell_stg_wdata,
  output logic [NUM_CELLS-1:0]     cell_stg_gnt,
  output logic [NUM_CELLS-1:0]     cell_stg_rvalid,

  // PREINTEGRATION
  output logic                     pi_start,
  output logic [2:0]               pi_interval,
  input  logic                     pi_wr_valid,
  input  logic [6:0]               pi_wr_addr,
  input  logic [127:0]             pi_wr_data,
  output logic                     pi_wr_ready,
  input  logic                     pi_done,
  input  logic                     pi_error,

  // ROW LOADS
  output logic                     ld_valid,
  output logic                     ld_slot,
  output logic                     ld_first,
  output logic [6:0]               ld_col0,
  output logic [119:0]             ld_data,
  output logic [7:0]               ld_exp,

  // ARRAY CONTROL
  output logic                     row_start,
  output logic                     row_slot,
  output logic [6:0]               row_first,
  output logic                     row_older,
  input  logic [1:0]               row_done,
  output logic                     blk_start,
  output logic [2:0]               blk_slot,
  input  logic                     blk_done,
  output logic                     mv_start,
  input  logic [NUM_CELLS-1:0]     mv_done,
  output logic                     clr_start,
  input  logic [NUM_CELLS-1:0]     clr_done,

  // SOLVE GRANT
  output logic                     bs_start,
  output logic                     bs_apply,
  input  logic                     bs_done,
  input  logic [NUM_CELLS-1:0]     bs_ext_valid,
  output logic [NUM_CELLS-1:0]     ext_valid,
  input  logic                     bs_rcp_valid,
  output logic                     rcp_valid
);

  // OPCODES AND STATES
  localparam logic [1:0] OP_KEYFRAME    = 2'd1;
  localparam logic [1:0] OP_SOLVE       = 2'd2;
  localparam logic [1:0] OP_SOLVE_APPLY = 2'd3;

  typedef enum logic [4:0] {
    L_IDLE,
    L_HDR_READ,
    L_HDR_WAIT,
    L_DECIDE,
    L_DROP,
    L_DRAIN,
    L_MOVE,
    L_MOVE_WAIT,
    L_PI,
    L_PI_WAIT,
    L_BLOCK,
    L_BLOCK_WAIT,
    L_OPEN,
    L_LOAD,
    L_LOAD_WAIT,
    L_START,
    L_POP_WAIT
  } loader_state_t;

  typedef enum logic [1:0] {
    S_IDLE,
    S_START,
    S_WAIT
  } solve_state_t;

  // COMMAND QUEUE
  logic [1:0] queue_op [4];
  logic [2:0] queue_interval [4];
  logic [1:0] queue_wr;
  logic [1:0] queue_rd;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       cmd_known;
  logic [1:0] head_op;
  logic [2:0] head_interval;
  logic       head_keyframe;
  logic       head_solve;

  assign cmd_known     = (cmd_data[3:0] == 4'd1) | (cmd_data[3:0] == 4'd2) | (cmd_data[3:0] == 4'd3);
  assign cmd_ready     = (queue_count != 3'd4);
  assign queue_push    = cmd_valid & cmd_ready & cmd_known;
  assign head_op       = queue_op[queue_rd];
  assign head_interval = queue_interval[queue_rd];
  assign head_keyframe = (queue_count != 3'd0) & (head_op == OP_KEYFRAME);
  assign head_solve    = (queue_count != 3'd0) & ((head_op == OP_SOLVE) | (head_op == OP_SOLVE_APPLY));

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        queue_op[i]       <= 2'd0;
        queue_interval[i] <= 3'd0;
      end
      queue_wr    <= 2'd0;
      queue_rd    <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_op[queue_wr]       <= cmd_data[1:0];
        queue_interval[queue_wr] <= cmd_data[6:4];
        queue_wr                 <= queue_wr + 2'd1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (~queue_push & queue_pop) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // BANK CLEAR
  // Done bits are collected only from the cycle after the start pulse, so a
  // cell that reports done as a level is seen busy before it counts.
  logic                 clearing;
  logic                 clear_issued;
  logic [NUM_CELLS-1:0] clear_seen;
  logic [NUM_CELLS-1:0] clear_merged;

  assign clear_merged = clear_seen | clr_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing     <= 1'b1;
      clear_issued <= 1'b0;
      clear_seen   <= '0;
      clr_start    <= 1'b0;
    end else begin
      clr_start <= clearing & ~clear_issued;
      if (clearing & ~clear_issued) begin
        clear_issued <= 1'b1;
      end
      if (clearing & clear_issued & ~clr_start) begin
        clear_seen <= clear_merged;
        if (&clear_merged) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // STAGING ARBITER
  // Fixed priority: preintegration writes, boundary, cells in index order,
  // then row loads. The clients are active in different phases, so the
  // order only matters for robustness.
  logic                 loader_req;
  logic                 loader_mem;
  logic [7:0]           loader_addr;
  logic                 loader_gnt;
  logic                 loader_rvalid;
  logic                 sel_pi;
  logic                 sel_bd;
  logic [NUM_CELLS-1:0] sel_cell;
  logic                 sel_loader;
  logic                 cell_any;
  logic [NUM_CELLS-1:0] read_tag_cell [2];
  logic                 read_tag_bd [2];
  logic                 read_tag_loader [2];

  always_comb begin
    sel_pi   = pi_wr_valid;
    sel_bd   = ~sel_pi & bd_stg_req;
    cell_any = sel_pi | sel_bd;
    for (int c = 0; c < NUM_CELLS; c++) begin
      sel_cell[c] = ~cell_any & cell_stg_req[c];
      cell_any    = cell_any | cell_stg_req[c];
    end
    sel_loader = ~cell_any & loader_req;
  end

  always_comb begin
    stg_req   = sel_pi | sel_bd | (|sel_cell) | sel_loader;
    stg_we    = 1'b0;
    stg_mem   = 1'b1;
    stg_addr  = 8'd0;
    stg_wdata = pi_wr_data;
    if (sel_pi) begin
      stg_we    = 1'b1;
      stg_addr  = 8'd126 + {1'b0, pi_wr_addr};
      stg_wdata = pi_wr_data;
    end else if (sel_bd) begin
      stg_we    = bd_stg_we;
      stg_addr  = bd_stg_addr;
      stg_wdata = bd_stg_wdata;
    end else if (sel_loader) begin
      stg_mem  = loader_mem;
      stg_addr = loader_addr;
    end
    for (int c = 0; c < NUM_CELLS; c++) begin
      if (sel_cell[c]) begin
        stg_we    = cell_stg_we[c];
        stg_addr  = cell_stg_addr[8*c +: 8];
        stg_wdata = cell_stg_wdata[128*c +: 128];
      end
    end
  end

  assign pi_wr_ready  = sel_pi & stg_gnt;
  assign bd_stg_gnt   = sel_bd & stg_gnt;
  assign cell_stg_gnt = sel_cell & {NUM_CELLS{stg_gnt}};
  assign loader_gnt   = sel_loader & stg_gnt;

  // READ RETURN ROUTING
  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag_cell[0]   <= '0;
      read_tag_cell[1]   <= '0;
      read_tag_bd[0]     <= 1'b0;
      read_tag_bd[1]     <= 1'b0;
      read_tag_loader[0] <= 1'b0;
      read_tag_loader[1] <= 1'b0;
    end else begin
      read_tag_cell[0]   <= cell_stg_gnt & ~cell_stg_we;
      read_tag_cell[1]   <= read_tag_cell[0];
      read_tag_bd[0]     <= bd_stg_gnt & ~bd_stg_we;
      read_tag_bd[1]     <= read_tag_bd[0];
      read_tag_loader[0] <= loader_gnt;
      read_tag_loader[1] <= read_tag_loader[0];
    end
  end

  assign cell_stg_rvalid = read_tag_cell[1] & {NUM_CELLS{stg_rvalid}};
  assign bd_stg_rvalid   = read_tag_bd[1] & stg_rvalid;
  assign loader_rvalid   = read_tag_loader[1] & stg_rvalid;

  // ROW SLOTS
  logic         slot_next;                  // local-store slot of the next row
  logic [1:0]   slot_busy;
  logic [15:0]  slot_track [2];
  logic         done_late;                  // second of two same-cycle row_done
  logic         done_late_slot;
  logic         fold_event;
  logic         fold_slot;

  // LOADER
  loader_state_t loader_state;
  logic [7:0]    slot_base;
  logic          slot_mem;
  logic [4:0]    issue_word;
  logic [4:0]    recv_word;
  logic [6:0]    recv_col;
  logic          hdr_frame_start;
  logic          hdr_frame_end;
  logic [6:0]    hdr_first;
  logic [15:0]   hdr_track;
  logic [7:0]    hdr_exp;
  logic          hdr_empty;                 // zero row, staged for its flags
  logic          in_frame;
  logic [2:0]    keyframes;
  logic [NUM_CELLS-1:0] move_seen;
  logic [NUM_CELLS-1:0] move_merged;
  logic          fold_allowed;
  logic          solve_ready;
  solve_state_t  solve_state;
  logic [3:0]    head_index;

  assign move_merged  = move_seen | mv_done;
  assign fold_allowed = ~clearing & (solve_state == S_IDLE);
  assign hdr_empty    = (hdr_first == 7'd84);
  assign head_index   = (ring_head >= 5'd14) ? 4'(ring_head - 5'd14) : ring_head[3:0];

  assign loader_req  = (loader_state == L_HDR_READ) | (loader_state == L_LOAD);
  assign loader_mem  = slot_mem;
  assign loader_addr = slot_base + {3'd0, issue_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      loader_state     <= L_IDLE;
      slot_base        <= 8'd0;
      slot_mem         <= 1'b0;
      issue_word       <= 5'd0;
      recv_word        <= 5'd0;
      recv_col         <= 7'd0;
      hdr_frame_start  <= 1'b0;
      hdr_frame_end    <= 1'b0;
      hdr_first        <= 7'd0;
      hdr_track        <= 16'd0;
      hdr_exp          <= 8'd0;
      in_frame         <= 1'b0;
      keyframes        <= 3'd0;
      move_seen        <= '0;
      slot_next        <= 1'b0;
      ring_pop         <= 1'b0;
      row_start        <= 1'b0;
      row_slot         <= 1'b0;
      row_first        <= 7'd0;
      row_older        <= 1'b1;
      mv_start         <= 1'b0;
      pi_start         <= 1'b0;
      pi_interval      <= 3'd0;
      blk_start        <= 1'b0;
      blk_slot         <= 3'd0;
      ev_frame_order   <= 1'b0;
      ev_no_interval   <= 1'b0;
      ev_frame_started <= 1'b0;
    end else begin
      ring_pop         <= 1'b0;
      row_start        <= 1'b0;
      mv_start         <= 1'b0;
      pi_start         <= 1'b0;
      blk_start        <= 1'b0;
      ev_frame_order   <= 1'b0;
      ev_no_interval   <= 1'b0;
      ev_frame_started <= 1'b0;

      case (loader_state)
        L_IDLE: begin
          if (~clearing & (ring_count != 5'd0)) begin
            slot_mem     <= (ring_head >= 5'd14);
            slot_base    <= {head_index, 4'd0} + {3'd0, head_index, 1'b0};
            issue_word   <= 5'd0;
            loader_state <= L_HDR_READ;
          end
        end

        L_HDR_READ: begin
          if (loader_gnt) begin
            loader_state <= L_HDR_WAIT;
          end
        end

        L_HDR_WAIT: begin
          if (loader_rvalid) begin
            hdr_first       <= stg_rdata[30:24];
            hdr_frame_start <= stg_rdata[31];
            hdr_frame_end   <= stg_rdata[32];
            hdr_track       <= stg_rdata[48:33];
            hdr_exp         <= stg_rdata[127:120];
            loader_state    <= L_DECIDE;
          end
        end

        L_DECIDE: begin
          if (hdr_frame_start) begin
            if (head_keyframe & fold_allowed) begin
              loader_state <= L_DRAIN;
            end
          end else if (hdr_empty) begin
            ring_pop     <= 1'b1;
            loader_state <= L_DROP;
            if (hdr_frame_end) begin
              in_frame <= 1'b0;
            end
          end else if (~in_frame) begin
            ring_pop       <= 1'b1;
            ev_frame_order <= 1'b1;
            loader_state   <= L_DROP;
          end else if (fold_allowed & ~slot_busy[slot_next]) begin
            issue_word   <= 5'd1;
            recv_word    <= 5'd0;
            recv_col     <= 7'd0;
            loader_state <= L_LOAD;
          end
        end

        L_DROP: begin
          loader_state <= L_IDLE;
        end

        // KEYFRAME
        L_DRAIN: begin
          if (slot_busy == 2'b00) begin
            if (keyframes == 3'd5) begin
              loader_state <= L_MOVE;
            end else if (keyframes == 3'd0) begin
              loader_state <= L_OPEN;
            end else begin
              loader_state <= L_PI;
            end
          end
        end

        L_MOVE: begin
          mv_start     <= 1'b1;
          move_seen    <= '0;
          loader_state <= L_MOVE_WAIT;
        end

        L_MOVE_WAIT: begin
          if (~mv_start) begin
            move_seen <= move_merged;
            if (&move_merged) begin
              keyframes    <= 3'd4;
              loader_state <= L_PI;
            end
          end
        end

        L_PI: begin
          pi_start     <= 1'b1;
          pi_interval  <= head_interval;
          loader_state <= L_PI_WAIT;
        end

        L_PI_WAIT: begin
          if (pi_done) begin
            if (pi_error) begin
              ev_no_interval <= 1'b1;
              loader_state   <= L_OPEN;
            end else begin
              loader_state <= L_BLOCK;
            end
          end
        end

        L_BLOCK: begin
          blk_start    <= 1'b1;
          blk_slot     <= keyframes - 3'd1;
          loader_state <= L_BLOCK_WAIT;
        end

        L_BLOCK_WAIT: begin
          if (blk_done) begin
            loader_state <= L_OPEN;
          end
        end

        L_OPEN: begin
          keyframes        <= keyframes + 3'd1;
          ev_frame_started <= 1'b1;
          issue_word       <= 5'd1;
          recv_word        <= 5'd0;
          recv_col         <= 7'd0;
          if (hdr_empty) begin
            ring_pop     <= 1'b1;
            in_frame     <= ~hdr_frame_end;
            loader_state <= L_POP_WAIT;
          end else begin
            loader_state <= L_LOAD;
          end
        end

        // ROW LOAD
        L_LOAD: begin
          if (loader_gnt) begin
            issue_word <= issue_word + 5'd1;
            if (issue_word == 5'd17) begin
              loader_state <= L_LOAD_WAIT;
            end
          end
        end

        L_LOAD_WAIT: begin
          if (recv_word == 5'd17) begin
            loader_state <= L_START;
          end
        end

        L_START: begin
          row_start    <= 1'b1;
          row_slot     <= slot_next;
          row_first    <= hdr_first;
          row_older    <= ~slot_next;
          ring_pop     <= 1'b1;
          in_frame     <= ~hdr_frame_end;
          slot_next    <= ~slot_next;
          loader_state <= L_POP_WAIT;
        end

        L_POP_WAIT: begin
          loader_state <= L_IDLE;
        end

        default: begin
          loader_state <= L_IDLE;
        end
      endcase

      if (loader_rvalid & ((loader_state == L_LOAD) | (loader_state == L_LOAD_WAIT))) begin
        recv_word <= recv_word + 5'd1;
        recv_col  <= recv_col + 7'd5;
      end
    end
  end

  // LOAD BUS
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
      ld_first <= 1'b0;
      ld_slot  <= 1'b0;
      ld_col0  <= 7'd0;
      ld_exp   <= 8'd0;
    end else begin
      ld_valid <= loader_rvalid & ((loader_state == L_LOAD) | (loader_state == L_LOAD_WAIT));
      ld_first <= recv_word == 5'd0;
      ld_slot  <= slot_next;
      ld_col0  <= recv_col;
      ld_exp   <= hdr_exp;
    end
  end

  always_ff @(posedge clk) begin
    ld_data <= stg_rdata[119:0];
  end

  // ROW COMPLETION
  // Rows finish in order, but two row_done bits in one cycle are still
  // reported as two events, the older slot first.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy      <= 2'b00;
      slot_track[0]  <= 16'd0;
      slot_track[1]  <= 16'd0;
      done_late      <= 1'b0;
      done_late_slot <= 1'b0;
    end else begin
      if (row_start) begin
        slot_busy[row_slot] <= 1'b1;
      end
      if (loader_state == L_START) begin
        slot_track[slot_next] <= hdr_track;
      end
      if (row_done[0]) begin
        slot_busy[0] <= 1'b0;
      end
      if (row_done[1]) begin
        slot_busy[1] <= 1'b0;
      end
      done_late      <= row_done[0] & row_done[1];
      done_late_slot <= ~row_older;
    end
  end

  assign fold_event = (|row_done) | done_late;
  assign fold_slot  = done_late ? done_late_slot : ((row_done == 2'b11) ? row_older : row_done[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_row_folded <= 1'b0;
      last_track    <= 16'd0;
    end else begin
      ev_row_folded <= fold_event;
      if (fold_event) begin
        last_track <= slot_track[fold_slot];
      end
    end
  end

  // SOLVE
  assign solve_ready = head_solve & ~clearing & ~in_frame & (slot_busy == 2'b00) & ~row_start &
                       ((loader_state == L_IDLE) | (loader_state == L_HDR_READ) |
                        (loader_state == L_HDR_WAIT) | (loader_state == L_DECIDE) |
                        (loader_state == L_DROP));

  always_ff @(posedge clk) begin
    if (rst) begin
      solve_state <= S_IDLE;
      bs_start    <= 1'b0;
      bs_apply    <= 1'b0;
    end else begin
      bs_start <= 1'b0;
      case (solve_state)
        S_IDLE: begin
          if (solve_ready) begin
            bs_start    <= 1'b1;
            bs_apply    <= head_op == OP_SOLVE_APPLY;
            solve_state <= S_START;
          end
        end
        S_START: begin
          solve_state <= S_WAIT;
        end
        S_WAIT: begin
          if (bs_done) begin
            bs_apply    <= 1'b0;
            solve_state <= S_IDLE;
          end
        end
        default: begin
          solve_state <= S_IDLE;
        end
      endcase
    end
  end

  assign ext_valid = bs_ext_valid & {NUM_CELLS{solve_state != S_IDLE}};
  assign rcp_valid = bs_rcp_valid & (solve_state != S_IDLE);

  // COMMAND COMPLETION
  assign queue_pop = ((solve_state == S_WAIT) & bs_done) | (loader_state == L_OPEN);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_cmd_done <= 1'b0;
    end else begin
      ev_cmd_done <= queue_pop;
    end
  end

  // STATUS
  logic folding;
  logic block_fold;
  logic moving;
  logic solving;
  logic start_waiting;
  logic idle;

  assign folding       = (slot_busy != 2'b00) | (loader_state == L_LOAD) | (loader_state == L_LOAD_WAIT) |
                         (loader_state == L_START);
  assign block_fold    = (loader_state == L_PI) | (loader_state == L_PI_WAIT) |
                         (loader_state == L_BLOCK) | (loader_state == L_BLOCK_WAIT);
  assign moving        = (loader_state == L_MOVE) | (loader_state == L_MOVE_WAIT);
  assign solving       = solve_state != S_IDLE;
  assign start_waiting = (loader_state == L_DECIDE) & hdr_frame_start & ~head_keyframe;
  assign idle          = ~clearing & ~folding & ~block_fold & ~moving & ~solving &
                         (queue_count == 3'd0) & (ring_count == 5'd0) & (loader_state == L_IDLE);

  assign status = {idle, start_waiting, keyframes, queue_count, solving, moving, block_fold, folding, clearing};

endmodule
