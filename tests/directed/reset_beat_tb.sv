`timescale 1ns/1ps

module reset_beat_tb;

  localparam int MAX_PASSES = 4;
  localparam int BIAS_BEATS = 256;
  localparam int Q_BEATS = 256;
  localparam int K_BEATS = 512;
  localparam int ROWS = 32;
  localparam int GROUPS = 512;
  localparam int DP_BEATS = 1024;
  localparam int DRAIN_BEATS = 512;
  localparam int ACK_LIMIT = 64;
  localparam int IDLE_LIMIT = 6000;
  localparam int CYCLE_LIMIT = 80000;
  localparam int ERROR_LIMIT = 20;
  localparam int MISMATCH_SHOWN = 4;
  localparam int LATE_NOTICE_CYCLES = 300;
  localparam int BOTH_START_WAIT_CYCLES = 200;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_PASSES = 8'h01;
  localparam logic [7:0] ADDR_SCALE = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_ERROR = 8'h04;
  localparam logic [7:0] ADDR_LSED = 8'h80;

  localparam logic [31:0] STATUS_IDLE = 32'h0000_001C;
  localparam logic [31:0] START_IGNORED = 32'h1;
  localparam logic [31:0] ABORTED = 32'h8;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int WRITABLE = 2;
  localparam int CORE_READY = 4;

  localparam int RUN_A = 0;
  localparam int RUN_B = 1;

  localparam logic [127:0] FILL = {4{32'hDEC0_ADDE}};

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ld_valid = 1'b0;
  logic ld_ready;
  logic [1:0] ld_kind = 2'd0;
  logic [127:0] ld_data = '0;
  logic dp_valid = 1'b0;
  logic dp_ready;
  logic [63:0] dp_data = '0;
  logic ds_valid;
  logic ds_ready = 1'b0;
  logic [63:0] ds_data;
  logic db_valid;
  logic db_ready = 1'b0;
  logic [127:0] db_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  abg_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_kind(ld_kind),
    .ld_data(ld_data),
    .dp_valid(dp_valid),
    .dp_ready(dp_ready),
    .dp_data(dp_data),
    .ds_valid(ds_valid),
    .ds_ready(ds_ready),
    .ds_data(ds_data),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "";
  int error_count = 0;
  bit finished = 1'b0;
  int cycle = 0;
  int progress_cycle = 0;

  task automatic finish_test();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: test %s, run B %0d of %0d dS and %0d of %0d dB beats matched, %0d cycles", test_name,
             ds_matched, ds_expected(RUN_B), db_matched, DRAIN_BEATS, cycle);
    if (error_count == 0) begin
      $display("DIRECTED PASS");
      $finish;
    end else begin
      $display("DIRECTED FAIL");
      $fatal(1, "reset_beat_tb: %0d check(s) failed", error_count);
    end
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    error_count++;
    $display("[%0t] ERROR: %s", $time, message);
    if (error_count >= ERROR_LIMIT)
      finish_test();
  endtask

  // clocks
  initial begin : core_clock
    #1.0;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  initial begin : register_clock
    #2.7;
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  // watchdog
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (!finished && cycle - progress_cycle > IDLE_LIMIT) begin
      report_ports();
      fail($sformatf("time-out: no stream transfer or register write for %0d cycles", IDLE_LIMIT));
      finish_test();
    end
    if (!finished && cycle > CYCLE_LIMIT) begin
      report_ports();
      fail($sformatf("time-out: test still running after %0d cycles", CYCLE_LIMIT));
      finish_test();
    end
  end

  task automatic report_ports();
    if (ld_valid)
      $display("load port: %s offered since cycle %0d, ld_ready %0d", load_label(ld_run, ld_sent), ld_offer_cycle, ld_ready);
    else
      $display("load port: idle, %0d of %0d beats of run %s taken", ld_sent, load_beats(ld_run), run_label(ld_run));
    if (dp_valid)
      $display("dP port: dP beat %0d of run %s offered since cycle %0d, dp_ready %0d", dp_sent, run_label(dp_run),
               dp_offer_cycle, dp_ready);
    else
      $display("dP port: idle, %0d of %0d beats of run %s taken", dp_sent, dp_beats(dp_run), run_label(dp_run));
  endtask

  // case vectors, slot 0 for run A and slot 1 for run B
  string case_names [2];
  int case_passes [2];
  logic [31:0] case_scale [2];
  logic [31:0] cfg_words [0:1];
  logic [127:0] bias_mem [0:2*BIAS_BEATS-1];
  logic [127:0] q_mem [0:2*MAX_PASSES*Q_BEATS-1];
  logic [127:0] k_mem [0:2*MAX_PASSES*K_BEATS-1];
  logic [63:0] lsed_mem [0:2*MAX_PASSES*ROWS-1];
  logic [63:0] dp_mem [0:2*MAX_PASSES*DP_BEATS-1];
  logic [63:0] ds_mem [0:2*MAX_PASSES*GROUPS-1];
  logic [127:0] db_mem [0:2*DRAIN_BEATS-1];

  function automatic string case_file(input string name, input string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic load_case(input int slot, input string name);
    int passes;
    int missing;
    cfg_words[0] = FILL[31:0];
    cfg_words[1] = FILL[31:0];
    $readmemh(case_file(name, "cfg.hex"), cfg_words);
    passes = int'(cfg_words[0]);
    if (cfg_words[1] == FILL[31:0] || passes < 1 || passes > MAX_PASSES) begin
      fail($sformatf("case %s: cfg.hex missing or pass count %0d outside 1 to %0d", name, passes, MAX_PASSES));
      finish_test();
    end

    for (int i = 0; i < BIAS_BEATS; i++)
      bias_mem[slot*BIAS_BEATS + i] = FILL;
    for (int i = 0; i < passes*Q_BEATS; i++)
      q_mem[slot*MAX_PASSES*Q_BEATS + i] = FILL;
    for (int i = 0; i < passes*K_BEATS; i++)
      k_mem[slot*MAX_PASSES*K_BEATS + i] = FILL;
    for (int i = 0; i < passes*ROWS; i++)
      lsed_mem[slot*MAX_PASSES*ROWS + i] = FILL[63:0];
    for (int i = 0; i < passes*DP_BEATS; i++)
      dp_mem[slot*MAX_PASSES*DP_BEATS + i] = FILL[63:0];
    for (int i = 0; i < passes*GROUPS; i++)
      ds_mem[slot*MAX_PASSES*GROUPS + i] = FILL[63:0];
    for (int i = 0; i < DRAIN_BEATS; i++)
      db_mem[slot*DRAIN_BEATS + i] = FILL;

    $readmemh(case_file(name, "bias.hex"), bias_mem, slot*BIAS_BEATS, slot*BIAS_BEATS + BIAS_BEATS - 1);
    $readmemh(case_file(name, "q.hex"), q_mem, slot*MAX_PASSES*Q_BEATS, slot*MAX_PASSES*Q_BEATS + passes*Q_BEATS - 1);
    $readmemh(case_file(name, "k.hex"), k_mem, slot*MAX_PASSES*K_BEATS, slot*MAX_PASSES*K_BEATS + passes*K_BEATS - 1);
    $readmemh(case_file(name, "lsed.hex"), lsed_mem, slot*MAX_PASSES*ROWS, slot*MAX_PASSES*ROWS + passes*ROWS - 1);
    $readmemh(case_file(name, "dp.hex"), dp_mem, slot*MAX_PASSES*DP_BEATS, slot*MAX_PASSES*DP_BEATS + passes*DP_BEATS - 1);
    $readmemh(case_file(name, "ds.hex"), ds_mem, slot*MAX_PASSES*GROUPS, slot*MAX_PASSES*GROUPS + passes*GROUPS - 1);
    $readmemh(case_file(name, "db.hex"), db_mem, slot*DRAIN_BEATS, slot*DRAIN_BEATS + DRAIN_BEATS - 1);

    // a short or missing file leaves the fill pattern behind
    missing = 0;
    for (int i = 0; i < BIAS_BEATS; i++)
      missing += int'(bias_mem[slot*BIAS_BEATS + i] == FILL);
    for (int i = 0; i < passes*Q_BEATS; i++)
      missing += int'(q_mem[slot*MAX_PASSES*Q_BEATS + i] == FILL);
    for (int i = 0; i < passes*K_BEATS; i++)
      missing += int'(k_mem[slot*MAX_PASSES*K_BEATS + i] == FILL);
    for (int i = 0; i < passes*ROWS; i++)
      missing += int'(lsed_mem[slot*MAX_PASSES*ROWS + i] == FILL[63:0]);
    for (int i = 0; i < passes*DP_BEATS; i++)
      missing += int'(dp_mem[slot*MAX_PASSES*DP_BEATS + i] == FILL[63:0]);
    for (int i = 0; i < passes*GROUPS; i++)
      missing += int'(ds_mem[slot*MAX_PASSES*GROUPS + i] == FILL[63:0]);
    for (int i = 0; i < DRAIN_BEATS; i++)
      missing += int'(db_mem[slot*DRAIN_BEATS + i] == FILL);
    if (missing != 0) begin
      fail($sformatf("case %s: %0d vector lines missing", name, missing));
      finish_test();
    end

    case_names[slot] = name;
    case_passes[slot] = passes;
    case_scale[slot] = cfg_words[1];
    $display("run %s: case %s, %0d passes, scale 0x%08h", run_label(slot), name, passes, cfg_words[1]);
  endtask

  function automatic int load_beats(input int run);
    return BIAS_BEATS + case_passes[run] * (Q_BEATS + K_BEATS);
  endfunction

  function automatic int dp_beats(input int run);
    return case_passes[run] * DP_BEATS;
  endfunction

  function automatic int ds_expected(input int run);
    return case_passes[run] * GROUPS;
  endfunction

  function automatic string run_label(input int run);
    if (run == RUN_A)
      return "A";
    return "B";
  endfunction

  // bias first, then Q and K of each pass in turn
  function automatic logic [1:0] load_kind(input int index);
    int beat;
    if (index < BIAS_BEATS)
      return 2'd2;
    beat = (index - BIAS_BEATS) % (Q_BEATS + K_BEATS);
    return (beat < Q_BEATS) ? 2'd0 : 2'd1;
  endfunction

  function automatic logic [127:0] load_data(input int run, input int index);
    int pass;
    int beat;
    if (index < BIAS_BEATS)
      return bias_mem[run*BIAS_BEATS + index];
    pass = (index - BIAS_BEATS) / (Q_BEATS + K_BEATS);
    beat = (index - BIAS_BEATS) % (Q_BEATS + K_BEATS);
    if (beat < Q_BEATS)
      return q_mem[(run*MAX_PASSES + pass)*Q_BEATS + beat];
    return k_mem[(run*MAX_PASSES + pass)*K_BEATS + beat - Q_BEATS];
  endfunction

  function automatic string load_label(input int run, input int index);
    int pass;
    int beat;
    if (index < BIAS_BEATS)
      return $sformatf("bias beat %0d of run %s", index, run_label(run));
    pass = (index - BIAS_BEATS) / (Q_BEATS + K_BEATS);
    beat = (index - BIAS_BEATS) % (Q_BEATS + K_BEATS);
    if (beat < Q_BEATS)
      return $sformatf("Q beat %0d of pass %0d of run %s", beat, pass, run_label(run));
    return $sformatf("K beat %0d of pass %0d of run %s", beat - Q_BEATS, pass, run_label(run));
  endfunction

  // reset and abort state shared by the agents
  int fall_cycle = -1;
  int release_cycle = -1;
  realtime release_time = 0.0;
  int core_ready_cycle = -1;
  int b_start_cycle = -1;
  bit b_started = 1'b0;
  bit released = 1'b0;
  string reset_name = "";
  bit both_domains = 1'b0;
  int notice_cycle = -1;

  // a string literal chosen by ?: comes out padded to the width of the longer one
  function automatic string when_ready();
    if (core_ready_cycle < 0)
      return "before";
    return "after";
  endfunction

  function automatic string cycles_from(input int cycles, input string event_name);
    if (cycles < 0)
      return $sformatf("%0d cycles before %s", -cycles, event_name);
    return $sformatf("%0d cycles after %s", cycles, event_name);
  endfunction

  // each agent follows the handshake rule through the reset. Once the reset has fallen, the first
  // beat it finds not taken at an edge is the held beat, and after it the agent offers nothing
  // until the host tells it of the abort.
  bit ld_go [2] = '{1'b0, 1'b0};
  int ld_run = RUN_A;
  int ld_sent = 0;
  bit ld_armed = 1'b0;
  bit ld_frozen = 1'b0;
  bit ld_holding = 1'b0;
  bit ld_notice = 1'b0;
  int ld_held_index = -1;
  int ld_done_cycle = -1;
  int ld_offer_cycle = -1;
  int ld_taken_cycle = -1;
  int ld_b_first_cycle = -1;

  // with +idle_at the sender stops before that beat of run A, so that it is idle when the reset
  // falls, and offers the beat N clk cycles after the fall (+offer_fall_cycles) or at its first
  // edge N ns after the release (+offer_release_ns)
  int ld_idle_at = -1;
  int ld_offer_fall_cycles = -1;
  int ld_offer_release_ns = -1;
  int ld_late_index = -1;
  int ld_late_cycle = -1;

  function automatic bit ld_paused();
    if (ld_idle_at < 0 || ld_run != RUN_A || ld_sent != ld_idle_at)
      return 1'b0;
    if (ld_offer_fall_cycles >= 0)
      return fall_cycle < 0 || cycle - fall_cycle < ld_offer_fall_cycles;
    return !released || $realtime < release_time + ld_offer_release_ns;
  endfunction

  always @(posedge clk) begin : load_sender
    bit taken;
    taken = ld_valid && ld_ready;

    if (taken) begin
      progress_cycle = cycle;
      if (ld_holding) begin
        fail($sformatf("held %s taken at cycle %0d, %0d cycles after the release, %s core_ready read 1",
                       load_label(RUN_A, ld_held_index), cycle, cycle - release_cycle, when_ready()));
        ld_taken_cycle = cycle;
        ld_holding = 1'b0;
      end else begin
        if (ld_run == RUN_B && ld_sent == 0) begin
          ld_b_first_cycle = cycle;
          $display("[%0t] load port: first beat of run B taken at cycle %0d, %0d cycles after the notice", $time,
                   cycle, cycle - notice_cycle);
        end
        ld_sent++;
        if (ld_run == RUN_B && ld_sent == load_beats(RUN_B))
          ld_done_cycle = cycle;
      end
    end

    if (ld_armed && ld_valid && !taken) begin
      ld_armed = 1'b0;
      ld_frozen = 1'b1;
      ld_holding = 1'b1;
      ld_held_index = ld_sent;
      $display("[%0t] load port: %s held from cycle %0d", $time, load_label(ld_run, ld_sent), cycle);
    end

    if (ld_notice) begin
      ld_notice = 1'b0;
      ld_armed = 1'b0;
      if (ld_holding)
        $display("[%0t] load port: held beat withdrawn at cycle %0d", $time, cycle);
      ld_holding = 1'b0;
      ld_frozen = 1'b0;
      ld_run = RUN_B;
      ld_sent = 0;
      ld_go[RUN_B] = 1'b1;
      ld_valid <= 1'b0;
    end else if (ld_valid && !taken) begin
      ld_valid <= 1'b1;
    end else if (ld_frozen || !ld_go[ld_run] || ld_sent == load_beats(ld_run) || ld_paused()) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= 1'b1;
      ld_kind <= load_kind(ld_sent);
      ld_data <= load_data(ld_run, ld_sent);
      ld_offer_cycle = cycle;
      if (ld_idle_at >= 0 && fall_cycle >= 0 && ld_run == RUN_A && ld_late_cycle < 0) begin
        ld_late_index = ld_sent;
        ld_late_cycle = cycle;
        $display("[%0t] load port: %s first offered at cycle %0d, %0d cycles after the fall", $time,
                 load_label(RUN_A, ld_sent), cycle, cycle - fall_cycle);
      end
    end
  end

  // matrix engine: dP out
  bit dp_go [2] = '{1'b0, 1'b0};
  int dp_run = RUN_A;
  int dp_sent = 0;
  bit dp_armed = 1'b0;
  bit dp_frozen = 1'b0;
  bit dp_holding = 1'b0;
  bit dp_notice = 1'b0;
  bit dp_late_notice = 1'b0;
  int dp_held_index = -1;
  int dp_offer_cycle = -1;
  bit dp_after_loads = 1'b0;

  // with the late notice the engine hears of the abort only once run B has started and its loads
  // are in, so that group 0 of run B can be accepted while the old beat is still offered
  function automatic bit dp_notice_due();
    if (!dp_notice)
      return 1'b0;
    if (!dp_late_notice)
      return 1'b1;
    return b_started && ld_done_cycle >= 0 && cycle - ld_done_cycle >= LATE_NOTICE_CYCLES
           && cycle - b_start_cycle >= LATE_NOTICE_CYCLES;
  endfunction

  always @(posedge clk) begin : engine
    bit taken;
    taken = dp_valid && dp_ready;

    if (taken) begin
      progress_cycle = cycle;
      if (dp_holding) begin
        fail($sformatf("held dP beat %0d of run A (group %0d) taken at cycle %0d, %0d cycles after the release, %s core_ready read 1",
                       dp_held_index, dp_held_index / 2, cycle, cycle - release_cycle, when_ready()));
        dp_holding = 1'b0;
      end else begin
        dp_sent++;
      end
    end

    if (dp_armed && dp_valid && !taken) begin
      dp_armed = 1'b0;
      dp_frozen = 1'b1;
      dp_holding = 1'b1;
      dp_held_index = dp_sent;
      $display("[%0t] dP port: dP beat %0d of run %s held from cycle %0d", $time, dp_sent, run_label(dp_run), cycle);
    end

    if (dp_notice_due()) begin
      dp_notice = 1'b0;
      dp_armed = 1'b0;
      if (dp_holding)
        $display("[%0t] dP port: held beat withdrawn at cycle %0d", $time, cycle);
      dp_holding = 1'b0;
      dp_frozen = 1'b0;
      dp_run = RUN_B;
      dp_sent = 0;
      dp_go[RUN_B] = 1'b1;
      dp_valid <= 1'b0;
    end else if (dp_valid && !taken) begin
      dp_valid <= 1'b1;
    end else if (dp_frozen || !dp_go[dp_run] || dp_sent == dp_beats(dp_run)
                 || (dp_after_loads && dp_run == RUN_A && ld_run == RUN_A && ld_sent < load_beats(RUN_A))) begin
      dp_valid <= 1'b0;
    end else begin
      dp_valid <= 1'b1;
      dp_data <= dp_mem[dp_run*MAX_PASSES*DP_BEATS + dp_sent];
      dp_offer_cycle = cycle;
    end
  end

  // dS and dB sinks
  int ds_index [2] = '{0, 0};
  int db_index [2] = '{0, 0};
  int ds_matched = 0;
  int db_matched = 0;
  int ds_mismatches = 0;
  int db_mismatches = 0;

  // beats of run A are checked in order until the release; none may leave between the release and
  // the start of run B
  always @(posedge clk) begin : ds_sink
    int run;
    logic [63:0] expected;
    if (ds_valid && ds_ready) begin
      progress_cycle = cycle;
      run = b_started ? RUN_B : RUN_A;
      if (released && !b_started) begin
        fail($sformatf("dS beat 0x%016h after the release, before run B was started", ds_data));
      end else if (ds_index[run] >= ds_expected(run)) begin
        fail($sformatf("dS beat 0x%016h beyond the %0d of run %s", ds_data, ds_expected(run), run_label(run)));
      end else begin
        expected = ds_mem[run*MAX_PASSES*GROUPS + ds_index[run]];
        if (ds_data == expected) begin
          if (run == RUN_B)
            ds_matched++;
        end else begin
          ds_mismatches++;
          if (ds_mismatches <= MISMATCH_SHOWN)
            $display("[%0t] dS mismatch: run %s pass %0d group %0d: got 0x%016h, expected 0x%016h", $time,
                     run_label(run), ds_index[run] / GROUPS, ds_index[run] % GROUPS, ds_data, expected);
        end
        ds_index[run]++;
      end
    end
    ds_ready <= 1'b1;
  end

  always @(posedge clk) begin : db_sink
    int run;
    logic [127:0] expected;
    if (db_valid && db_ready) begin
      progress_cycle = cycle;
      run = b_started ? RUN_B : RUN_A;
      if (released && !b_started) begin
        fail($sformatf("dB beat 0x%032h after the release, before run B was started", db_data));
      end else if (db_index[run] >= DRAIN_BEATS) begin
        fail($sformatf("dB beat 0x%032h beyond the %0d of run %s", db_data, DRAIN_BEATS, run_label(run)));
      end else begin
        expected = db_mem[run*DRAIN_BEATS + db_index[run]];
        if (db_data == expected) begin
          if (run == RUN_B)
            db_matched++;
        end else begin
          db_mismatches++;
          if (db_mismatches <= MISMATCH_SHOWN)
            $display("[%0t] dB mismatch: run %s group %0d: got 0x%032h, expected 0x%032h", $time,
                     run_label(run), db_index[run], db_data, expected);
        end
        db_index[run]++;
      end
    end
    db_ready <= 1'b1;
  end

  // register host, driving and sampling on the falling edge of reg_clk
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    rdata = '0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      waited++;
      if (reg_ack) begin
        rdata = reg_rdata;
        if (write)
          progress_cycle = cycle;
        break;
      end
      if (waited == ACK_LIMIT) begin
        fail($sformatf("register access (write %0d) of 0x%02h not acknowledged within %0d reg_clk cycles",
                       write, addr, ACK_LIMIT));
        break;
      end
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(addr, data);
    if (data != value)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic wait_status(input int bit_index);
    logic [31:0] status;
    do
      read_register(ADDR_STATUS, status);
    while (!status[bit_index] && !finished);
  endtask

  task automatic load_lsed_half(input int run, input int pass);
    logic [63:0] word;
    logic [7:0] addr;
    int half;
    half = pass % 2;
    wait_status(WRITABLE + half);
    for (int q = 0; q < ROWS; q++) begin
      word = lsed_mem[(run*MAX_PASSES + pass)*ROWS + q];
      addr = ADDR_LSED + 8'(2 * (ROWS*half + q));
      write_register(addr, word[31:0]);
      write_register(addr + 8'd1, word[63:32]);
    end
    write_register(ADDR_CONTROL, 32'(1 << (1 + half)));
  endtask

  // PASSES, SCALE and the LSE/D of the first two passes, then start
  task automatic start_run(input int run);
    logic [31:0] value;
    write_register(ADDR_PASSES, 32'(case_passes[run]));
    write_register(ADDR_SCALE, case_scale[run]);
    for (int p = 0; p < case_passes[run] && p < 2; p++)
      load_lsed_half(run, p);
    if (run == RUN_B) begin
      b_start_cycle = cycle;
      b_started = 1'b1;
      check_load_before_start();
    end
    write_register(ADDR_CONTROL, 32'h1);
    read_register(ADDR_STATUS, value);
    if (!value[BUSY] || value[DONE])
      fail($sformatf("run %s: STATUS 0x%08h after start, expected busy 1 and done 0", run_label(run), value));
    read_register(ADDR_ERROR, value);
    if ((value & START_IGNORED) != '0)
      fail($sformatf("run %s: start ignored (ERROR 0x%08h)", run_label(run), value));
  endtask

  // after resets of both domains the load port opens at the end of the abort, and after a reset of
  // one domain alone it stays closed until the core accepts the start
  task automatic check_load_before_start();
    if (ld_b_first_cycle < 0)
      $display("[%0t] start of run B written at cycle %0d, no load beat of run B taken before it", $time,
               b_start_cycle);
    else
      $display("[%0t] start of run B written at cycle %0d, %0d load beats of run B taken, the first at cycle %0d",
               $time, b_start_cycle, ld_sent, ld_b_first_cycle);
    if (both_domains && ld_b_first_cycle < 0)
      fail($sformatf("no load beat of run B taken before the start write at cycle %0d, %0d cycles after the notice",
                     b_start_cycle, b_start_cycle - notice_cycle));
    if (!both_domains && ld_b_first_cycle >= 0)
      fail($sformatf("first load beat of run B taken at cycle %0d, before the start write at cycle %0d",
                     ld_b_first_cycle, b_start_cycle));
  endtask

  // first read right after the release, then back to back until core_ready reads 1
  task automatic poll_core_ready();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
    end while (!status[CORE_READY] && !finished);
    core_ready_cycle = cycle;
    $display("[%0t] core_ready read 1 at cycle %0d, %0d cycles after the release, read %0d", $time, cycle,
             cycle - release_cycle, reads);
    if (status != STATUS_IDLE)
      fail($sformatf("STATUS 0x%08h when the core became ready, expected 0x%08h", status, STATUS_IDLE));
  endtask

  // the reset falls between edges of its own clock, while the agents offer beats
  task automatic apply_reset(input bit core_domain, input int length_ns);
    if (core_domain) begin
      reset_name = "rst_n";
      @(posedge clk);
      #0.3;
      rst_n = 1'b0;
    end else begin
      reset_name = "reg_rst_n";
      @(posedge reg_clk);
      #0.5;
      reg_rst_n = 1'b0;
    end
    mark_fall(length_ns);

    #(length_ns);
    if (core_domain)
      rst_n = 1'b1;
    else
      reg_rst_n = 1'b1;
    mark_release();
  endtask

  task automatic mark_fall(input int length_ns);
    fall_cycle = cycle;
    ld_armed = 1'b1;
    dp_armed = 1'b1;
    $display("[%0t] %s asserted at cycle %0d for %0d ns, %0d load and %0d dP beats of run A taken", $time,
             reset_name, cycle, length_ns, ld_sent, dp_sent);
    if (ld_idle_at >= 0 && ld_valid)
      fail($sformatf("load port offers %s at the fall, expected idle", load_label(ld_run, ld_sent)));
  endtask

  task automatic mark_release();
    released = 1'b1;
    release_cycle = cycle;
    release_time = $realtime;
    $display("[%0t] %s released at cycle %0d", $time, reset_name, cycle);
  endtask

  // rst_n falls first and reg_rst_n lag_ns later. Both are then held together for length_ns and
  // released lag_ns apart, and the release is that of the second one.
  task automatic apply_both_resets(input int lag_ns, input int length_ns, input bit reg_first);
    reset_name = "rst_n";
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    mark_fall(lag_ns + length_ns + (reg_first ? lag_ns : 0));

    #(lag_ns);
    reg_rst_n = 1'b0;
    $display("[%0t] reg_rst_n asserted at cycle %0d for %0d ns, %0d ns after rst_n", $time, cycle,
             length_ns + (reg_first ? 0 : lag_ns), lag_ns);

    #(length_ns);
    if (reg_first) begin
      reg_rst_n = 1'b1;
      $display("[%0t] reg_rst_n released at cycle %0d, rst_n still low", $time, cycle);
    end else begin
      rst_n = 1'b1;
      $display("[%0t] rst_n released at cycle %0d, reg_rst_n still low", $time, cycle);
    end

    #(lag_ns);
    if (reg_first) begin
      rst_n = 1'b1;
    end else begin
      reset_name = "reg_rst_n";
      reg_rst_n = 1'b1;
    end
    mark_release();
  endtask

  // the held beat must be the one the idle sender first offered after the fall
  task automatic check_late_offer();
    if (ld_late_cycle < 0) begin
      fail("the idle sender offered no load beat after the fall, so nothing was tested");
      return;
    end
    $display("load port: beat offered at cycle %0d, %s, %s", ld_late_cycle,
             cycles_from(ld_late_cycle - release_cycle, "the release"),
             cycles_from(ld_late_cycle - core_ready_cycle, "core_ready read 1"));
    if (ld_taken_cycle >= 0)
      $display("load port: held beat taken at cycle %0d, %s, %s", ld_taken_cycle,
               cycles_from(ld_taken_cycle - release_cycle, "the release"),
               cycles_from(ld_taken_cycle - core_ready_cycle, "core_ready read 1"));
    if (ld_held_index >= 0 && ld_held_index != ld_late_index)
      fail($sformatf("held beat is %s, not the %s first offered after the fall", load_label(RUN_A, ld_held_index),
                     load_label(RUN_A, ld_late_index)));
  endtask

  // test sequence
  initial begin : main
    string case_list;
    string name;
    int comma;
    bit core_domain;
    bit load_required;
    int reset_ns;
    int lag_ns;
    string release_first;
    logic [31:0] value;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_test();
    end
    if (!$value$plusargs("case=%s", case_list))
      case_list = "two,single";
    comma = -1;
    for (int i = 0; i < case_list.len(); i++)
      if (case_list.getc(i) == ",")
        comma = i;
    if (comma <= 0 || comma == case_list.len() - 1) begin
      fail($sformatf("+case=%s: two cases expected, run A and run B", case_list));
      finish_test();
    end
    load_case(RUN_A, case_list.substr(0, comma - 1));
    load_case(RUN_B, case_list.substr(comma + 1, case_list.len() - 1));

    // with +dp_after_loads the engine waits for the loads of run A, so that no dP beat is held
    // through a reset in the bias
    dp_after_loads = $test$plusargs("dp_after_loads");

    case (test_name)
      "load_core": begin
        core_domain = 1'b1;
        load_required = 1'b1;
      end
      "load_reg": begin
        core_domain = 1'b0;
        load_required = 1'b1;
      end
      "load_both": begin
        core_domain = 1'b1;
        load_required = 1'b1;
        both_domains = 1'b1;
      end
      "dp_core": begin
        core_domain = 1'b1;
        load_required = 1'b0;
        dp_late_notice = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_test();
      end
    endcase

    if (!$value$plusargs("reset_ns=%d", reset_ns))
      reset_ns = both_domains ? 30 : core_domain ? 6 : 20;
    if (reset_ns < 1) begin
      fail($sformatf("+reset_ns=%0d: at least 1 ns expected", reset_ns));
      finish_test();
    end

    // overlap of the two resets
    if (!$value$plusargs("lag_ns=%d", lag_ns))
      lag_ns = 4;
    if (!$value$plusargs("release_first=%s", release_first))
      release_first = "reg";
    if (both_domains && (lag_ns < 1 || !(release_first inside {"reg", "core"}))) begin
      fail($sformatf("+lag_ns=%0d +release_first=%s: at least 1 ns and reg or core expected", lag_ns, release_first));
      finish_test();
    end

    // idle sender and the point of its next offer
    void'($value$plusargs("idle_at=%d", ld_idle_at));
    void'($value$plusargs("offer_fall_cycles=%d", ld_offer_fall_cycles));
    void'($value$plusargs("offer_release_ns=%d", ld_offer_release_ns));
    if (int'(ld_offer_fall_cycles >= 0) + int'(ld_offer_release_ns >= 0) != int'(ld_idle_at >= 0)) begin
      fail("+idle_at needs one of +offer_fall_cycles and +offer_release_ns, and either needs +idle_at");
      finish_test();
    end
    if (ld_idle_at >= 0 && (!load_required || ld_idle_at < 1 || ld_idle_at >= load_beats(RUN_A)
                            || ld_offer_fall_cycles == 0)) begin
      fail($sformatf("+idle_at=%0d: a load test, a beat of run A after the first and an offer after the fall expected",
                     ld_idle_at));
      finish_test();
    end

    // power-on: both resets, released apart
    #0.2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (15) @(posedge clk);
    #0.4;
    reg_rst_n = 1'b1;
    repeat (7) @(posedge clk);
    #0.7;
    rst_n = 1'b1;
    wait_status(CORE_READY);

    // run A, stopped by the reset
    start_run(RUN_A);
    ld_go[RUN_A] = 1'b1;
    dp_go[RUN_A] = 1'b1;
    if (ld_idle_at >= 0)
      wait (ld_sent == ld_idle_at);
    else if (load_required)
      wait (ld_sent >= 100);
    else
      wait (dp_sent >= 600);
    if (both_domains)
      apply_both_resets(lag_ns, reset_ns, release_first == "reg");
    else
      apply_reset(core_domain, reset_ns);

    poll_core_ready();
    if (ld_idle_at >= 0)
      check_late_offer();
    if (load_required && ld_held_index < 0)
      fail("no load beat was held through the reset, so nothing was tested");
    if (!load_required && dp_held_index < 0)
      fail("no dP beat was held through the reset, so nothing was tested");
    notice_cycle = cycle;
    ld_notice = 1'b1;
    dp_notice = 1'b1;
    $display("[%0t] sender and engine told of the abort at cycle %0d", $time, cycle);

    // each domain's reset clears its own record of the run, so aborted may read 0 after both
    read_register(ADDR_ERROR, value);
    $display("[%0t] error flags 0x%08h after the reset", $time, value);
    if (both_domains && value != ABORTED && value != '0)
      fail($sformatf("ERROR 0x%08h after the resets, expected 0x%08h (aborted alone) or 0", value, ABORTED));
    if (!both_domains && value != ABORTED)
      fail($sformatf("ERROR 0x%08h after the reset, expected 0x%08h (aborted alone)", value, ABORTED));
    write_register(ADDR_ERROR, 32'hF);
    expect_register(ADDR_ERROR, '0, "ERROR after clearing");

    // the sender offers run B at once, and the port must open without the start
    if (both_domains)
      wait (cycle - notice_cycle >= BOTH_START_WAIT_CYCLES);

    // run B from its first bias beat and first dP group
    start_run(RUN_B);
    for (int p = 2; p < case_passes[RUN_B]; p++)
      load_lsed_half(RUN_B, p);
    wait_status(DONE);
    expect_register(ADDR_ERROR, '0, "ERROR after run B");

    repeat (300) @(posedge clk);
    if (ds_mismatches != 0)
      fail($sformatf("%0d dS beats mismatched", ds_mismatches));
    if (db_mismatches != 0)
      fail($sformatf("%0d dB beats mismatched", db_mismatches));
    if (ds_index[RUN_B] != ds_expected(RUN_B) || db_index[RUN_B] != DRAIN_BEATS)
      fail($sformatf("run B ended with %0d of %0d dS and %0d of %0d dB beats", ds_index[RUN_B],
                     ds_expected(RUN_B), db_index[RUN_B], DRAIN_BEATS));
    if (ld_run != RUN_B || ld_sent != load_beats(RUN_B))
      fail($sformatf("run B: %0d of %0d load beats taken", ld_sent, load_beats(RUN_B)));
    if (dp_run != RUN_B || dp_sent != dp_beats(RUN_B))
      fail($sformatf("run B: %0d of %0d dP beats taken", dp_sent, dp_beats(RUN_B)));
    finish_test();
  end

endmodule
