// Four-state testbench of srif that looks for unknown control signals after each reset.
`timescale 1ns / 1ps

module srif_reset_x_tb;

  // CONSTANTS
  localparam int CELLS         = 4;
  localparam int GRACE_EDGES   = 6;     // edges a synchronized reset may lag its pin
  localparam int HOLD_CYCLES   = 64;    // clk_core cycles of the power-up reset
  localparam int WINDOW_CYCLES = 300;   // clk_core cycles checked after each release
  localparam int MAX_REPORTS   = 40;
  localparam int MACROS        = 4 + CELLS;

  // Clock gates of a rotation cell: 32 for its queues, word registers and block fold, one
  // for each store entry and one for each calibration entry kept by the move.
  function automatic int cell_gates(input int index);
    int columns;
    int calibration;
    columns = (85 - index + CELLS - 1) / CELLS;
    calibration = columns - (75 - index + CELLS - 1) / CELLS;
    return 32 + 2 * columns + calibration;
  endfunction

  function automatic int cell_gate_base(input int index);
    int base;
    base = 0;
    for (int c = 0; c < index; c++) begin
      base += cell_gates(c);
    end
    return base;
  endfunction

  // Clock gates of the boundary cell besides its pipeline gate: the broadcast, reciprocal
  // and intake registers, two hold registers, six for the token file and 58 for the block
  // fold.
  localparam int BOUNDARY_GATES = 69;
  localparam int BOUNDARY_BASE  = 3 + cell_gate_base(CELLS);
  localparam int GATES = BOUNDARY_BASE + BOUNDARY_GATES;

  // RUN OPTIONS
  // +skip_reset=core, cfg or imu leaves that pin high at power-up, which the
  // check must catch.
  string skip_reset;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip_reset)) skip_reset = "";
    if (skip_reset != "" && skip_reset != "core" && skip_reset != "cfg" && skip_reset != "imu") begin
      $fatal(1, "unknown +skip_reset=%s", skip_reset);
    end
  end

  // CLOCKS AND RESETS
  // The reset pins and every data input start unknown.
  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_imu  = 1'b0;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_imu_n;

  // DUT PORTS
  logic [127:0] meas_tdata;
  logic [15:0]  meas_tuser;
  logic         meas_tlast;
  logic         meas_tvalid = 1'b0;
  logic         meas_tready;
  logic [63:0]  inc_tdata;
  logic         inc_tlast;
  logic         inc_tvalid;
  logic         inc_tready  = 1'b1;
  logic [159:0] imu_data;
  logic         imu_valid   = 1'b0;
  logic         imu_ready;
  logic [15:0]  cfg_awaddr;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid  = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready  = 1'b1;
  logic [15:0]  cfg_araddr;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready  = 1'b1;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [43:0]  scan_in;
  logic [43:0]  scan_out;

  srif #(.NUM_CELLS(CELLS)) dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .clk_imu     (clk_imu),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .rst_imu_n   (rst_imu_n),
    .meas_tdata  (meas_tdata),
    .meas_tuser  (meas_tuser),
    .meas_tlast  (meas_tlast),
    .meas_tvalid (meas_tvalid),
    .meas_tready (meas_tready),
    .inc_tdata   (inc_tdata),
    .inc_tlast   (inc_tlast),
    .inc_tvalid  (inc_tvalid),
    .inc_tready  (inc_tready),
    .imu_data    (imu_data),
    .imu_valid   (imu_valid),
    .imu_ready   (imu_ready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK GENERATION
  // clk_cfg toggles in the same process as clk_core, so its rising edges fall
  // in the time step of every other clk_core rising edge.
  localparam int CORE_HIGH_PS = 556;
  localparam int CORE_LOW_PS  = 555;
  localparam int IMU_HALF_PS  = 2500;
  localparam int IMU_PHASE_PS = 1370;

  initial begin
    forever begin
      clk_core = 1'b1;
      clk_cfg  = 1'b1;
      #(CORE_HIGH_PS * 1ps);
      clk_core = 1'b0;
      #(CORE_LOW_PS * 1ps);
      clk_core = 1'b1;
      clk_cfg  = 1'b0;
      #(CORE_HIGH_PS * 1ps);
      clk_core = 1'b0;
      #(CORE_LOW_PS * 1ps);
    end
  end

  initial begin
    #(IMU_PHASE_PS * 1ps);
    forever begin
      clk_imu = 1'b1;
      #(IMU_HALF_PS * 1ps);
      clk_imu = 1'b0;
      #(IMU_HALF_PS * 1ps);
    end
  end

  // EDGE COUNTS
  // Each count runs from the power-up assertion, and a domain's checks start
  // at its GRACE_EDGES-th edge.
  longint cycle = 0;                 // clk_core cycles since time 0
  bit     powered = 1'b0;            // power-up resets asserted
  int     core_edges = 0;
  int     cfg_edges = 0;
  int     imu_edges = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(posedge clk_core) if (powered) core_edges <= core_edges + 1;
  always @(posedge clk_cfg)  if (powered) cfg_edges  <= cfg_edges + 1;
  always @(posedge clk_imu)  if (powered) imu_edges  <= imu_edges + 1;

  // PHASES
  string  phase = "start";
  bit     released = 1'b0;
  longint phase_cycle = 0;           // cycle of the phase's assertion, then of its release

  function automatic string where();
    if (phase == "start") return $sformatf("cycle %0d (before reset)", cycle);
    if (!released) return $sformatf("cycle %0d (%s, %0d after assertion)", cycle, phase, cycle - phase_cycle);
    return $sformatf("cycle %0d (%s, %0d after release)", cycle, phase, cycle - phase_cycle);
  endfunction

  // FAILURE REPORTING
  // Every failing check is counted, and the first failure of each signal in
  // each phase is printed.
  int fail_count = 0;
  int report_count = 0;
  int phase_fails = 0;
  int phase_checks = 0;
  bit reported [string];

  function automatic void fail(input string signal, input string message);
    string key;
    fail_count++;
    phase_fails++;
    key = {phase, ":", signal};
    if (!reported.exists(key) && report_count < MAX_REPORTS) begin
      reported[key] = 1'b1;
      report_count++;
      $display("RESET-X FAIL %s: %s %s", where(), signal, message);
    end
  endfunction

  function automatic void check_known(input string signal, input logic [63:0] value);
    phase_checks++;
    if ($isunknown(value)) fail(signal, "is unknown");
  endfunction

  // INTERNAL CONTROL
  // Clock gate pins and SRAM macro pins, gathered by hierarchical name.
  logic [GATES-1:0]  gate_enable;
  logic [GATES-1:0]  gate_test;
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  string             gate_name  [GATES];
  string             macro_name [MACROS];

  assign gate_enable[0] = dut.u_preint.u_gate.enable;
  assign gate_test[0]   = dut.u_preint.u_gate.test_enable;
  assign gate_enable[1] = dut.u_boundary.u_clock_gate.enable;
  assign gate_test[1]   = dut.u_boundary.u_clock_gate.test_enable;
  assign gate_enable[2] = dut.u_backsub.u_cg.enable;
  assign gate_test[2]   = dut.u_backsub.u_cg.test_enable;

  assign macro_ce[0] = dut.u_ingest.u_stage0.ce;
  assign macro_we[0] = dut.u_ingest.u_stage0.we;
  assign macro_ce[1] = dut.u_ingest.u_stage1.ce;
  assign macro_we[1] = dut.u_ingest.u_stage1.we;
  assign macro_ce[2] = dut.u_preint.u_term0.ce;
  assign macro_we[2] = dut.u_preint.u_term0.we;
  assign macro_ce[3] = dut.u_preint.u_term1.ce;
  assign macro_we[3] = dut.u_preint.u_term1.we;

  // Probe K of cell c: the gate at PATH below the cell, and its name for the reports.
  `define CELL_GATE(K, PATH, NAME) \
    assign gate_enable[K] = dut.gen_cells[c].u_cell.PATH.enable; \
    assign gate_test[K]   = dut.gen_cells[c].u_cell.PATH.test_enable; \
    initial gate_name[K] = $sformatf("gen_cells[%0d].u_cell.%s", c, NAME);

  for (genvar c = 0; c < CELLS; c++) begin : gen_probe
    localparam int BASE    = 3 + cell_gate_base(c);
    localparam int COLUMNS = (85 - c + CELLS - 1) / CELLS;
    localparam int CALIB   = cell_gates(c) - 32 - 2 * COLUMNS;

    `CELL_GATE(BASE + 0, u_read_gate, "u_read_gate")
    `CELL_GATE(BASE + 1, u_rword_info_gate, "u_rword_info_gate")
    `CELL_GATE(BASE + 2, u_pair_gate, "u_pair_gate")
    `CELL_GATE(BASE + 3, u_pp_diag_gate, "u_pp_diag_gate")
    `CELL_GATE(BASE + 4, u_pp_row_gate, "u_pp_row_gate")
    `CELL_GATE(BASE + 5, u_pp_x_gate, "u_pp_x_gate")
    `CELL_GATE(BASE + 6, u_hh_row_gate, "u_hh_row_gate")
    `CELL_GATE(BASE + 7, u_rword_exp_gate, "u_rword_exp_gate")
    `CELL_GATE(BASE + 8, u_shape_gate, "u_shape_gate")
    `CELL_GATE(BASE + 9, u_g_gate, "u_g_gate")
    `CELL_GATE(BASE + 10, u_partial_gate, "u_partial_gate")
    `CELL_GATE(BASE + 11, u_r_gate, "u_r_gate")
    `CELL_GATE(BASE + 12, u_word_gate, "u_word_gate")
    `CELL_GATE(BASE + 13, u_length_gate, "u_length_gate")

    for (genvar i = 0; i < 3; i++) begin : gen_queue
      `CELL_GATE(BASE + 14 + i, gen_queue[i].u_gate, $sformatf("gen_queue[%0d].u_gate", i))
      `CELL_GATE(BASE + 17 + i, gen_desc[i].u_gate, $sformatf("gen_desc[%0d].u_gate", i))
    end

    for (genvar l = 0; l < 5; l++) begin : gen_lane
      `CELL_GATE(BASE + 20 + l, gen_out_lane[l].u_gate, $sformatf("gen_out_lane[%0d].u_gate", l))
      `CELL_GATE(BASE + 25 + l, gen_rword_lane[l].u_gate, $sformatf("gen_rword_lane[%0d].u_gate", l))
    end

    for (genvar i = 0; i < 2; i++) begin : gen_tag
      `CELL_GATE(BASE + 30 + i, gen_tag[i].u_gate, $sformatf("gen_tag[%0d].u_gate", i))
    end

    for (genvar s = 0; s < 2; s++) begin : gen_slot
      for (genvar m = 0; m < COLUMNS; m++) begin : gen_entry
        `CELL_GATE(BASE + 32 + COLUMNS * s + m, gen_slot[s].gen_entry[m].u_gate,
                   $sformatf("gen_slot[%0d].gen_entry[%0d].u_gate", s, m))
      end
    end

    for (genvar i = 0; i < CALIB; i++) begin : gen_calib
      `CELL_GATE(BASE + 32 + 2 * COLUMNS + i, gen_calib[i].u_gate, $sformatf("gen_calib[%0d].u_gate", i))
    end

    assign macro_ce[4 + c] = dut.gen_cells[c].u_cell.u_bank.ce;
    assign macro_we[4 + c] = dut.gen_cells[c].u_cell.u_bank.we;
  end

  `undef CELL_GATE

  // Probe K of the boundary cell
  `define BOUNDARY_GATE(K, PATH, NAME) \
    assign gate_enable[BOUNDARY_BASE + K] = dut.u_boundary.PATH.enable; \
    assign gate_test[BOUNDARY_BASE + K]   = dut.u_boundary.PATH.test_enable; \
    initial gate_name[BOUNDARY_BASE + K] = {"u_boundary.", NAME};

  `BOUNDARY_GATE(0, u_bc_gate, "u_bc_gate")
  `BOUNDARY_GATE(1, u_rcp_out_gate, "u_rcp_out_gate")
  `BOUNDARY_GATE(2, u_rcp_pend_gate, "u_rcp_pend_gate")
  `BOUNDARY_GATE(3, u_diag_in_gate, "u_diag_in_gate")
  `BOUNDARY_GATE(4, u_sum_gate, "u_sum_gate")
  `BOUNDARY_GATE(5, u_rest_gate, "u_rest_gate")
  `BOUNDARY_GATE(6, u_rest_low_gate, "u_rest_low_gate")
  `BOUNDARY_GATE(7, u_square_gate, "u_square_gate")
  `BOUNDARY_GATE(8, u_new_diag_gate, "u_new_diag_gate")
  `BOUNDARY_GATE(9, u_g0_gate, "u_g0_gate")
  `BOUNDARY_GATE(10, u_m_inv_gate, "u_m_inv_gate")
  `BOUNDARY_GATE(11, u_e_inv_gate, "u_e_inv_gate")
  `BOUNDARY_GATE(12, u_best_gate, "u_best_gate")

  for (genvar s = 0; s < 2; s++) begin : gen_boundary_slot
    `BOUNDARY_GATE(13 + s, gen_pend[s].u_gate, $sformatf("gen_pend[%0d].u_gate", s))
    `BOUNDARY_GATE(15 + s, gen_hold[s].u_gate, $sformatf("gen_hold[%0d].u_gate", s))
  end

  for (genvar i = 0; i < 15; i++) begin : gen_boundary_row
    `BOUNDARY_GATE(17 + i, gen_row[i].u_entry_gate, $sformatf("gen_row[%0d].u_entry_gate", i))
    `BOUNDARY_GATE(32 + i, gen_row[i].u_exp_gate, $sformatf("gen_row[%0d].u_exp_gate", i))
  end

  for (genvar i = 0; i < 16; i++) begin : gen_boundary_coef
    `BOUNDARY_GATE(47 + i, gen_coef[i].u_gate, $sformatf("gen_coef[%0d].u_gate", i))
  end

  for (genvar i = 0; i < 3; i++) begin : gen_boundary_file
    `BOUNDARY_GATE(63 + i, gen_file[i].u_lane_gate, $sformatf("gen_file[%0d].u_lane_gate", i))
    `BOUNDARY_GATE(66 + i, gen_file[i].u_out_gate, $sformatf("gen_file[%0d].u_out_gate", i))
  end

  `undef BOUNDARY_GATE

  initial begin
    gate_name[0] = "u_preint.u_gate";
    gate_name[1] = "u_boundary.u_clock_gate";
    gate_name[2] = "u_backsub.u_cg";
    for (int c = 0; c < CELLS; c++) begin
      macro_name[4 + c] = $sformatf("gen_cells[%0d].u_cell.u_bank", c);
    end
    macro_name[0] = "u_ingest.u_stage0";
    macro_name[1] = "u_ingest.u_stage1";
    macro_name[2] = "u_preint.u_term0";
    macro_name[3] = "u_preint.u_term1";
  end

  // SYNCHRONIZED RESETS
  // An unknown synchronized reset can leave a port known but stuck, because
  // an if on X takes its else branch, so these are checked as control too.
  logic sync_core;
  logic sync_imu_core;
  logic sync_cfg;
  logic sync_imu;
  logic sync_core_imu;

  assign sync_core     = dut.rst;
  assign sync_imu_core = dut.imu_rst_core;
  assign sync_cfg      = dut.rst_cfg;
  assign sync_imu      = dut.imu_rst;
  assign sync_core_imu = dut.core_rst_imu;

  // READIES AFTER RELEASE
  // With idle interfaces every ready must be seen high before a window ends.
  bit seen_meas_tready;
  bit seen_imu_ready;
  bit seen_cfg_awready;
  bit seen_cfg_wready;
  bit seen_cfg_arready;

  task automatic clear_seen();
    seen_meas_tready = 1'b0;
    seen_imu_ready   = 1'b0;
    seen_cfg_awready = 1'b0;
    seen_cfg_wready  = 1'b0;
    seen_cfg_arready = 1'b0;
  endtask

  task automatic check_seen();
    if (!seen_meas_tready) fail("meas_tready", "never rose in the window");
    if (!seen_imu_ready) fail("imu_ready", "never rose in the window");
    if (!seen_cfg_awready) fail("cfg_awready", "never rose in the window");
    if (!seen_cfg_wready) fail("cfg_wready", "never rose in the window");
    if (!seen_cfg_arready) fail("cfg_arready", "never rose in the window");
  endtask

  // CHECKS IN CLK_CORE
  // The gates' own enables and the macro pins are checked from the first edge
  // after the synchronized core reset falls. In core reset each gate must be
  // open (test_enable high).
  bit core_started = 1'b0;

  always @(posedge clk_core) begin
    if (powered && core_edges >= GRACE_EDGES) begin
      check_known("meas_tready", meas_tready);
      check_known("inc_tvalid", inc_tvalid);
      if (inc_tvalid === 1'b1) check_known("inc_tlast", inc_tlast);
      if (inc_tvalid !== 1'b0) fail("inc_tvalid", "is not low with no solve");
      check_known("scan_out", scan_out);
      check_known("dut.rst", sync_core);
      check_known("dut.imu_rst_core", sync_imu_core);
      for (int k = 0; k < GATES; k++) begin
        check_known({gate_name[k], ".test_enable"}, gate_test[k]);
        if (sync_core === 1'b1 && gate_test[k] !== 1'b1) fail({gate_name[k], ".test_enable"}, "is not high in core reset");
        if (core_started) check_known({gate_name[k], ".enable"}, gate_enable[k]);
      end
      if (core_started) begin
        for (int k = 0; k < MACROS; k++) begin
          check_known({macro_name[k], ".ce"}, macro_ce[k]);
          check_known({macro_name[k], ".we"}, macro_we[k]);
        end
      end
      if (sync_core === 1'b0) core_started <= 1'b1;
      if (released && meas_tready === 1'b1) seen_meas_tready = 1'b1;
    end
  end

  // CHECKS IN CLK_CFG
  always @(posedge clk_cfg) begin
    if (powered && cfg_edges >= GRACE_EDGES) begin
      check_known("cfg_awready", cfg_awready);
      check_known("cfg_wready", cfg_wready);
      check_known("cfg_arready", cfg_arready);
      check_known("cfg_bvalid", cfg_bvalid);
      check_known("cfg_rvalid", cfg_rvalid);
      if (cfg_bvalid === 1'b1) check_known("cfg_bresp", cfg_bresp);
      if (cfg_rvalid === 1'b1) check_known("cfg_rresp", cfg_rresp);
      if (cfg_bvalid !== 1'b0) fail("cfg_bvalid", "is not low with no write");
      if (cfg_rvalid !== 1'b0) fail("cfg_rvalid", "is not low with no read");
      check_known("dut.rst_cfg", sync_cfg);
      if (released && cfg_awready === 1'b1) seen_cfg_awready = 1'b1;
      if (released && cfg_wready === 1'b1) seen_cfg_wready = 1'b1;
      if (released && cfg_arready === 1'b1) seen_cfg_arready = 1'b1;
    end
  end

  // CHECKS IN CLK_IMU
  always @(posedge clk_imu) begin
    if (powered && imu_edges >= GRACE_EDGES) begin
      check_known("imu_ready", imu_ready);
      check_known("dut.imu_rst", sync_imu);
      check_known("dut.core_rst_imu", sync_core_imu);
      if (released && imu_ready === 1'b1) seen_imu_ready = 1'b1;
    end
  end

  // START STATE
  // Counts the unknown control outputs before any reset, to show that the
  // run starts from X.
  int start_unknown;

  task automatic count_start_unknown();
    logic [10:0] outputs;
    outputs = {meas_tready, inc_tvalid, inc_tlast, imu_ready, cfg_awready, cfg_wready,
               cfg_bvalid, cfg_arready, cfg_rvalid, cfg_bresp[0], cfg_rresp[0]};
    start_unknown = 0;
    foreach (outputs[k]) if ($isunknown(outputs[k])) start_unknown++;
    $display("RESET-X start: %0d of 11 control outputs unknown at %s", start_unknown, where());
  endtask

  // PHASE STEPS
  task automatic begin_phase(input string name);
    phase = name;
    released = 1'b0;
    phase_cycle = cycle;
    phase_fails = 0;
    phase_checks = 0;
  endtask

  task automatic release_phase();
    released = 1'b1;
    phase_cycle = cycle;
    clear_seen();
  endtask

  // Core reset starts the clear of every bank, which must end inside the window.
  task automatic close_phase(input bit core_reset);
    longint clear_end;
    clear_end = -1;
    repeat (WINDOW_CYCLES) begin
      @(posedge clk_core);
      if (core_reset && clear_end < 0 && cycle - phase_cycle > 2 && dut.u_sequencer.clearing === 1'b0) begin
        clear_end = cycle - phase_cycle;
      end
    end
    #0.3;
    if (core_reset && clear_end < 0) fail("u_sequencer.clearing", "did not fall inside the window");
    check_seen();
    if (core_reset && clear_end >= 0) begin
      $display("RESET-X %s: released at cycle %0d, bank clear ended %0d cycles later, %0d checks, %0d failures",
               phase, phase_cycle, clear_end, phase_checks, phase_fails);
    end else begin
      $display("RESET-X %s: released at cycle %0d, %0d checks, %0d failures", phase, phase_cycle,
               phase_checks, phase_fails);
    end
    if (phase_checks == 0) fail("phase", "ran no check");
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk_core);
    #0.3;
    count_start_unknown();

    begin_phase("power-up");
    rst_core_n = (skip_reset == "core");
    rst_cfg_n  = (skip_reset == "cfg");
    rst_imu_n  = (skip_reset == "imu");
    powered = 1'b1;
    repeat (HOLD_CYCLES) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_imu_n  = 1'b1;
    release_phase();
    close_phase(1'b1);

    begin_phase("rst_core_n alone");
    rst_core_n = 1'b0;
    repeat (48) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    release_phase();
    close_phase(1'b1);

    @(posedge clk_cfg);
    #0.3;
    begin_phase("rst_cfg_n alone");
    rst_cfg_n = 1'b0;
    repeat (24) @(posedge clk_cfg);
    #0.1;
    rst_cfg_n = 1'b1;
    release_phase();
    close_phase(1'b0);

    @(posedge clk_imu);
    #1.2;
    begin_phase("rst_imu_n alone");
    rst_imu_n = 1'b0;
    repeat (16) @(posedge clk_imu);
    #0.1;
    rst_imu_n = 1'b1;
    release_phase();
    close_phase(1'b0);

    if (start_unknown == 0) fail("start state", "has no unknown output, so the run did not start from X");
    if (fail_count > 0) begin
      $error("%0d checks failed", fail_count);
      $display("RESET-X FAIL %0d checks failed", fail_count);
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
