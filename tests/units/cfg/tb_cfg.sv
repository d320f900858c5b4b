// Unit testbench of srif_cfg with clk_cfg at exactly half of clk_core.
`timescale 1ps/1ps
module tb;

  // CLOCKS
  // Both clocks change in one process with blocking assignments, so their
  // rising edges fall in the same time step as on silicon.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    forever begin
      #556;
      clk_core = 1'b1;
      clk_cfg  = !clk_cfg;
      #556;
      clk_core = 1'b0;
    end
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst;
  logic rst_cfg;

  srif_reset_sync u_rst_core (.clk(clk_core), .rst_n_async(rst_core_n), .scan_mode(1'b0), .rst(rst));
  srif_reset_sync u_rst_cfg (.clk(clk_cfg), .rst_n_async(rst_cfg_n), .scan_mode(1'b0), .rst(rst_cfg));

  // DUT
  logic [15:0]  cfg_awaddr = '0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [15:0]  cfg_araddr = '0;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;
  logic         cmd_valid;
  logic [6:0]   cmd_data;
  logic         cmd_ready;
  logic [12:0]  status = '0;
  logic [5:0]   err_set = '0;
  logic         cnt_cmd_done = 1'b0;
  logic         cnt_row_folded = 1'b0;
  logic         cnt_frame_started = 1'b0;
  logic         cnt_zero_row = 1'b0;
  logic [15:0]  last_track = '0;
  logic [31:0]  intervals_status = '0;
  logic [31:0]  delta_data = '0;
  logic [23:0]  reg_imu_dt;
  logic [143:0] reg_bias;
  logic [359:0] reg_residual;
  logic [7:0]   reg_residual_exp;
  logic [215:0] reg_rot_i;
  logic [7:0]   reg_delta_sel;

  srif_cfg #(.NUM_CELLS(4)) dut (
    .clk_cfg (clk_cfg), .rst_cfg (rst_cfg), .clk (clk_core), .rst (rst),
    .cfg_awaddr, .cfg_awvalid, .cfg_awready, .cfg_wdata, .cfg_wstrb, .cfg_wvalid, .cfg_wready,
    .cfg_bresp, .cfg_bvalid, .cfg_bready, .cfg_araddr, .cfg_arvalid, .cfg_arready,
    .cfg_rdata, .cfg_rresp, .cfg_rvalid, .cfg_rready,
    .cmd_valid, .cmd_data, .cmd_ready,
    .status, .err_set, .cnt_cmd_done, .cnt_row_folded, .cnt_frame_started, .cnt_zero_row,
    .last_track, .intervals_status, .delta_data,
    .reg_imu_dt, .reg_bias, .reg_residual, .reg_residual_exp, .reg_rot_i,
    .reg_delta_sel
  );

  int errors = 0;
  int same_cycle_taken = 0;            // write and read both taken in one cycle

  task automatic fail(string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  // COMMAND QUEUE STUB
  int         queue_count = 0;
  int         commands_seen = 0;
  logic [6:0] last_command;
  int         drain_request = 0;

  assign cmd_ready = (queue_count < 4);

  always @(posedge clk_core) begin
    if (rst) begin
      queue_count <= 0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        commands_seen <= commands_seen + 1;
        last_command  <= cmd_data;
      end
      if (drain_request > 0) begin
        queue_count <= (queue_count + int'(cmd_valid && cmd_ready) > drain_request)
                       ? queue_count + int'(cmd_valid && cmd_ready) - drain_request : 0;
        drain_request <= 0;
      end else begin
        queue_count <= queue_count + int'(cmd_valid && cmd_ready);
      end
    end
  end

  // READY CHECK
  // The readies are flops and fall on the clk_cfg edge after the slave sees a
  // reset. The slave sees the cfg reset at once and the core reset through a
  // clk_cfg flop, one edge late.
  logic cfg_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;
  logic core_reset_copy = 1'b0;
  logic ready_any;
  int   cfg_ready_drops = 0;           // cfg resets met with a ready high
  int   core_ready_drops = 0;          // core resets met with a ready high

  assign ready_any = cfg_awready || cfg_wready || cfg_arready;

  always @(posedge clk_cfg) begin
    if ((cfg_reset_seen || core_reset_copy) && ready_any) begin
      fail("ready high in the cycle after the slave saw a reset");
    end
    if (rst_cfg && !cfg_reset_seen && ready_any) cfg_ready_drops++;
    if (core_reset_seen && !core_reset_copy && ready_any) core_ready_drops++;
    cfg_reset_seen  <= rst_cfg;
    core_reset_seen <= rst;
    core_reset_copy <= core_reset_seen;
  end

  // OUTPUTS FROM FLOPS
  // Every AXI4-Lite output must hold between clk_cfg edges, while the inputs
  // change at the falling edge and the core reset on clk_core.
  logic [40:0] outputs_now;
  logic [40:0] outputs_after_edge;
  logic        outputs_sampled = 1'b0;

  assign outputs_now = {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_bresp,
                        cfg_rvalid, cfg_rresp, cfg_rdata};

  always @(posedge clk_cfg) begin
    if (outputs_sampled && outputs_now !== outputs_after_edge) begin
      fail("AXI4-Lite output changed between clk_cfg edges");
    end
    #50;
    outputs_after_edge = outputs_now;
    outputs_sampled = 1'b1;
  end

  // MASTER
  // Inputs are driven at the falling edge of clk_cfg and a transfer is
  // counted when valid and ready are both high there.
  logic abort = 1'b0;

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output logic done);
    int skew;
    logic aw_done;
    logic w_done;
    skew = $urandom_range(6) - 3;
    aw_done = 1'b0;
    w_done = 1'b0;
    done = 1'b0;
    resp = 2'bxx;
    for (int t = 0; !(aw_done && w_done) && !abort; t++) begin
      @(negedge clk_cfg);
      cfg_awvalid = !aw_done && (t >= skew);
      cfg_awaddr  = addr;
      cfg_wvalid  = !w_done && (t >= -skew);
      cfg_wdata   = data;
      cfg_wstrb   = strb;
      #10;
      if (cfg_awvalid && cfg_awready) aw_done = 1'b1;
      if (cfg_wvalid && cfg_wready) w_done = 1'b1;
    end
    while (!abort) begin
      @(negedge clk_cfg);
      cfg_awvalid = 1'b0;
      cfg_wvalid  = 1'b0;
      if (cfg_bvalid && cfg_bready) begin
        resp = cfg_bresp;
        done = 1'b1;
        break;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output logic done);
    done = 1'b0;
    while (!abort) begin
      @(negedge clk_cfg);
      cfg_arvalid = 1'b1;
      cfg_araddr  = addr;
      #10;
      if (cfg_arready) break;
    end
    while (!abort) begin
      @(negedge clk_cfg);
      cfg_arvalid = 1'b0;
      if (cfg_rvalid && cfg_rready) begin
        data = cfg_rdata;
        resp = cfg_rresp;
        done = 1'b1;
        break;
      end
    end
  endtask

  task automatic pulse_core(input logic [5:0] mask, input logic events);
    @(negedge clk_core);
    err_set           = mask;
    cnt_cmd_done      = events;
    cnt_row_folded    = events;
    cnt_frame_started = events;
    cnt_zero_row      = events;
    @(negedge clk_core);
    err_set           = '0;
    cnt_cmd_done      = 1'b0;
    cnt_row_folded    = 1'b0;
    cnt_frame_started = 1'b0;
    cnt_zero_row      = 1'b0;
    repeat (4) @(posedge clk_cfg);
  endtask

  // SCRIPT
  task automatic run_script(string path);
    int          file;
    string       op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [1:0]  resp;
    logic [31:0] data;
    logic        done;
    int          count_before;
    int          steps;
    steps = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail("no script");
      return;
    end
    while (!$feof(file)) begin
      void'($fscanf(file, "%s", op));
      steps++;
      if (op == "END") break;
      if (op == "IN") begin
        void'($fscanf(file, "%h %h %h %h", a, b, c, d));
        @(negedge clk_core);
        status = a[12:0];
        last_track = b[15:0];
        intervals_status = c;
        delta_data = d;
        repeat (2) @(posedge clk_cfg);
      end else if (op == "W") begin
        void'($fscanf(file, "%h %h %h %h %h", a, b, c, d, e));
        count_before = commands_seen;
        axi_write(a[15:0], b, c[3:0], resp, done);
        if (resp !== d[1:0]) fail($sformatf("write %h data %h strb %h: response %0d, expected %0d", a, b, c, resp, d));
        if (e != 32'h80) begin
          if (commands_seen != count_before + 1) fail($sformatf("write %h gave %0d commands", a, commands_seen - count_before));
          else if (last_command !== e[6:0]) fail($sformatf("command %h, expected %h", last_command, e));
        end else if (commands_seen != count_before) begin
          fail($sformatf("write %h with response %0d gave a command", a, resp));
        end
      end else if (op == "R") begin
        void'($fscanf(file, "%h %h %h", a, b, c));
        axi_read(a[15:0], data, resp, done);
        if (resp !== c[1:0] || data !== b) fail($sformatf("read %h: %h/%0d, expected %h/%0d", a, data, resp, b, c));
      end else if (op == "WR") begin
        logic [1:0]  wresp;
        logic [31:0] rdata;
        logic [1:0]  rresp;
        logic        wseen;
        logic        rseen;
        void'($fscanf(file, "%h %h %h %h %h", a, b, c, d, e));
        // write and read offered in one cycle: the write must be served first
        @(negedge clk_cfg);
        cfg_awvalid = 1'b1;
        cfg_awaddr  = a[15:0];
        cfg_wvalid  = 1'b1;
        cfg_wdata   = b;
        cfg_wstrb   = 4'hF;
        cfg_arvalid = 1'b1;
        cfg_araddr  = a[15:0];
        wseen = 1'b0;
        rseen = 1'b0;
        while (!rseen) begin
          #10;
          if (cfg_bvalid) begin
            wseen = 1'b1;
            wresp = cfg_bresp;
          end
          if (cfg_rvalid) begin
            if (!wseen) fail("read answered before the write");
            rseen = 1'b1;
            rdata = cfg_rdata;
            rresp = cfg_rresp;
          end
          begin
            logic aw_fire;
            logic w_fire;
            logic ar_fire;
            aw_fire = cfg_awvalid && cfg_awready;
            w_fire = cfg_wvalid && cfg_wready;
            ar_fire = cfg_arvalid && cfg_arready;
            if (aw_fire && w_fire && ar_fire) same_cycle_taken++;
            @(negedge clk_cfg);
            if (aw_fire) cfg_awvalid = 1'b0;
            if (w_fire) cfg_wvalid = 1'b0;
            if (ar_fire) cfg_arvalid = 1'b0;
          end
        end
        if (wresp !== c[1:0] || rdata !== d || rresp !== e[1:0]) fail($sformatf("write-read %h: %0d %h %0d", a, wresp, rdata, rresp));
      end else if (op == "DRAIN") begin
        void'($fscanf(file, "%h", a));
        @(negedge clk_core);
        drain_request = a;
        repeat (3) @(posedge clk_cfg);
      end else if (op == "ERR") begin
        void'($fscanf(file, "%h", a));
        pulse_core(a[5:0], 1'b0);
      end else if (op == "EV") begin
        pulse_core(6'd0, 1'b1);
      end else begin
        fail($sformatf("unknown step %s", op));
        break;
      end
    end
    $fclose(file);
    $display("script: %0d steps", steps);
  endtask

  // RESETS IN MID-ACCESS
  task automatic reset_cfg_mid(int delay);
    logic [1:0]  resp;
    logic [31:0] data;
    logic        done;
    int          count_before;
    count_before = commands_seen;
    fork
      begin
        repeat (delay) @(posedge clk_cfg);
        #100;
        rst_cfg_n = 1'b0;
        abort = 1'b1;
        repeat (3) @(posedge clk_cfg);
        #100;
        rst_cfg_n = 1'b1;
      end
      axi_write(16'h010, 32'h2, 4'hF, resp, done);
    join
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_arvalid = 1'b0;
    abort = 1'b0;
    repeat (40) @(posedge clk_cfg);
    if (commands_seen > count_before + 1) fail($sformatf("cfg reset after %0d cycles repeated a command", delay));
    if (done && commands_seen != count_before + 1) fail("completed command write gave no command");
    axi_read(16'h014, data, resp, done);
    if (data[15:0] != 16'(commands_seen)) fail($sformatf("COUNTS %h after cfg reset, %0d commands seen", data, commands_seen));
    axi_read(16'h104, data, resp, done);
    if (data != 32'h00abcdef) fail("cfg reset changed BIAS0");
    count_before = commands_seen;
    axi_write(16'h010, 32'h3, 4'hF, resp, done);
    if (resp != 2'd0 || commands_seen != count_before + 1) fail("command after cfg reset");
    drain_request = 8;
    repeat (4) @(posedge clk_cfg);
  endtask

  task automatic reset_core_mid(int delay, logic is_read);
    logic [1:0]  resp;
    logic [31:0] data;
    logic        done;
    fork
      begin
        repeat (delay) @(posedge clk_core);
        #100;
        rst_core_n = 1'b0;
        #3000;
        rst_core_n = 1'b1;
      end
      begin
        if (is_read) axi_read(16'h104, data, resp, done);
        else axi_write(16'h108, 32'h123, 4'hF, resp, done);
        if (!done) fail("access lost in core reset");
        // A read cut by the reset is SLVERR with data 0, any other answer is the register.
        if (is_read && done && !((resp == 2'd2 && data == 32'd0) || (resp == 2'd0 && data == 32'h00abcdef))) begin
          fail($sformatf("read in core reset answered %h/%0d", data, resp));
        end
      end
    join
    // offer a write from the first cycle after the reset ends
    @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_awaddr  = 16'h10C;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = 32'h456;
    cfg_wstrb   = 4'hF;
    while (cfg_awvalid || cfg_wvalid) begin
      logic aw_fire;
      logic w_fire;
      #10;
      aw_fire = cfg_awvalid && cfg_awready;
      w_fire = cfg_wvalid && cfg_wready;
      @(negedge clk_cfg);
      if (aw_fire) cfg_awvalid = 1'b0;
      if (w_fire) cfg_wvalid = 1'b0;
    end
    while (!cfg_bvalid) @(negedge clk_cfg);
    if (cfg_bresp != 2'd0) fail("write in the first cycle after core reset");
    @(posedge clk_cfg);
    axi_read(16'h100, data, resp, done);
    if (data != 32'h10624E) fail($sformatf("IMU_DT %h after core reset", data));
    axi_read(16'h104, data, resp, done);
    if (data != 32'h0) fail($sformatf("BIAS0 %h after core reset", data));
    axi_read(16'h10C, data, resp, done);
    if (data != 32'h456) fail($sformatf("BIAS2 %h after core reset", data));
  endtask

  // The core reset rises with the slave idle, at each phase of clk_core
  // against clk_cfg, so that the readies are high when it arrives.
  task automatic reset_core_idle(int phase);
    logic [1:0]  resp;
    logic [31:0] data;
    logic        done;
    @(posedge clk_cfg);
    repeat (phase) @(posedge clk_core);
    #100;
    rst_core_n = 1'b0;
    #3000;
    rst_core_n = 1'b1;
    wait (!rst);
    repeat (2) @(posedge clk_cfg);
    axi_read(16'h100, data, resp, done);
    if (data != 32'h10624E || resp != 2'd0) fail($sformatf("IMU_DT %h/%0d after idle core reset", data, resp));
  endtask

  initial begin
    string       path;
    logic [1:0]  resp;
    logic        done;
    if (!$value$plusargs("script=%s", path)) path = "script.txt";
    #5000;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait (!rst && !rst_cfg);
    repeat (4) @(posedge clk_cfg);
    run_script(path);

    axi_write(16'h104, 32'h00abcdef, 4'hF, resp, done);
    drain_request = 8;
    for (int delay = 0; delay < 16; delay++) begin
      reset_cfg_mid(delay);
    end
    for (int delay = 0; delay < 24; delay++) begin
      axi_write(16'h104, 32'h00abcdef, 4'hF, resp, done);
      reset_core_mid(delay % 12, delay < 12);
    end
    for (int phase = 0; phase < 4; phase++) begin
      reset_core_idle(phase);
    end
    if (same_cycle_taken == 0) fail("no write and read were taken in one cycle");
    if (cfg_ready_drops == 0 || core_ready_drops == 0) fail("no reset met a high ready");
    $display("write and read taken in one cycle %0d times, resets met with a ready high %0d cfg, %0d core",
             same_cycle_taken, cfg_ready_drops, core_ready_drops);
    if (errors == 0) $display("PASS tb_cfg, %0d commands", commands_seen);
    else $display("FAIL tb_cfg, %0d errors", errors);
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
