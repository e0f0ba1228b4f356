`timescale 1ns/1ps

module run_order_tb;

  localparam int MAX_PASSES = 4;
  localparam int MAX_FED = 64;
  localparam int BIAS_BEATS = 256;
  localparam int Q_BEATS = 256;
  localparam int K_BEATS = 512;
  localparam int PASS_BEATS = Q_BEATS + K_BEATS;
  localparam int ROWS = 32;
  localparam int GROUPS = 512;
  localparam int DP_BEATS = 1024;
  localparam int DRAIN_BEATS = 512;
  localparam int ACK_LIMIT = 64;
  localparam int IDLE_LIMIT = 6000;
  localparam int ERROR_LIMIT = 20;
  localparam int MISMATCH_SHOWN = 4;
  localparam int QUIET_CYCLES = 1000;
  localparam int LONG_PASSES = 65535;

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
  string host_step = "power-on reset";
  int error_count = 0;
  bit finished = 1'b0;
  int cycle = 0;
  int progress_cycle = 0;
  int cycle_limit = 40000;

  task automatic finish_test();
    if (finished)
      return;
    finished = 1'b1;
    for (int r = 0; r < run_count; r++)
      $display("summary: run %s, %0d of %0d dS and %0d of %0d dB beats matched", run_label(r), ds_matched[r],
               ds_expected(r), db_matched[r], db_expected(r));
    $display("summary: test %s, %0d cycles", test_name, cycle);
    if (error_count == 0) begin
      $display("DIRECTED PASS");
      $finish;
    end else begin
      $display("DIRECTED FAIL");
      $fatal(1, "run_order_tb: %0d check(s) failed", error_count);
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
      fail($sformatf("time-out: no stream transfer or register write for %0d cycles while %s, %s", IDLE_LIMIT,
                     host_step, ds_progress()));
      finish_test();
    end
    if (!finished && cycle > cycle_limit) begin
      report_ports();
      fail($sformatf("time-out: test still running after %0d cycles while %s, %s", cycle_limit, host_step,
                     ds_progress()));
      finish_test();
    end
  end

  function automatic string ds_progress();
    return $sformatf("%0d of %0d dS beats of run %s", ds_taken[ds_run], ds_expected(ds_run), run_label(ds_run));
  endfunction

  task automatic report_ports();
    if (ld_valid)
      $display("load port: %s offered since cycle %0d, ld_ready %0d", load_label(ld_run, ld_taken[ld_run]),
               ld_offer_cycle, ld_ready);
    else
      $display("load port: idle, %0d of %0d beats of run %s taken", ld_taken[ld_run], load_beats(ld_run),
               run_label(ld_run));
    if (dp_valid)
      $display("dP port: dP beat %0d of run %s offered since cycle %0d, dp_ready %0d", dp_taken[dp_run],
               run_label(dp_run), dp_offer_cycle, dp_ready);
    else
      $display("dP port: idle, %0d of %0d beats of run %s taken", dp_taken[dp_run], dp_beats(dp_run),
               run_label(dp_run));
    for (int r = 0; r < run_count; r++)
      $display("run %s: %0d of %0d dS beats (pass %0d), %0d of %0d dB beats", run_label(r), ds_taken[r],
               ds_expected(r), ds_taken[r] / GROUPS, db_taken[r], db_expected(r));
  endtask

  // case vectors, slot r for run r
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
  endtask

  // PASSES written and passes fed per run. A run fed fewer passes than its PASSES never ends, and
  // its pass p takes the vectors of case pass p mod N.
  int run_count = 0;
  int run_passes [2];
  int run_fed [2];
  bit started [2] = '{1'b0, 1'b0};

  function automatic int case_pass(input int run, input int pass);
    return pass % case_passes[run];
  endfunction

  function automatic int load_beats(input int run);
    return BIAS_BEATS + run_fed[run] * PASS_BEATS;
  endfunction

  function automatic int dp_beats(input int run);
    return run_fed[run] * DP_BEATS;
  endfunction

  function automatic int ds_expected(input int run);
    return run_fed[run] * GROUPS;
  endfunction

  function automatic int db_expected(input int run);
    return (run_fed[run] == run_passes[run]) ? DRAIN_BEATS : 0;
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
    beat = (index - BIAS_BEATS) % PASS_BEATS;
    return (beat < Q_BEATS) ? 2'd0 : 2'd1;
  endfunction

  function automatic logic [127:0] load_data(input int run, input int index);
    int pass;
    int beat;
    if (index < BIAS_BEATS)
      return bias_mem[run*BIAS_BEATS + index];
    pass = case_pass(run, (index - BIAS_BEATS) / PASS_BEATS);
    beat = (index - BIAS_BEATS) % PASS_BEATS;
    if (beat < Q_BEATS)
      return q_mem[(run*MAX_PASSES + pass)*Q_BEATS + beat];
    return k_mem[(run*MAX_PASSES + pass)*K_BEATS + beat - Q_BEATS];
  endfunction

  function automatic string load_label(input int run, input int index);
    int pass;
    int beat;
    if (index < BIAS_BEATS)
      return $sformatf("bias beat %0d of run %s", index, run_label(run));
    pass = (index - BIAS_BEATS) / PASS_BEATS;
    beat = (index - BIAS_BEATS) % PASS_BEATS;
    if (beat < Q_BEATS)
      return $sformatf("Q beat %0d of pass %0d of run %s", beat, pass, run_label(run));
    return $sformatf("K beat %0d of pass %0d of run %s", beat - Q_BEATS, pass, run_label(run));
  endfunction

  // load sender, the beats of every run back to back at full rate
  bit ld_go = 1'b0;
  int ld_run = RUN_A;
  int ld_taken [2] = '{0, 0};
  int ld_offer_cycle = -1;
  int ld_last_cycle = -1;

  always @(posedge clk) begin : load_sender
    bit taken;
    taken = ld_valid && ld_ready;

    if (taken) begin
      progress_cycle = cycle;
      ld_last_cycle = cycle;
      ld_taken[ld_run]++;
      if (ld_taken[ld_run] == load_beats(ld_run) && ld_run + 1 < run_count)
        ld_run++;
    end

    if (ld_valid && !taken) begin
      ld_valid <= 1'b1;
    end else if (!ld_go || ld_taken[ld_run] == load_beats(ld_run)) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= 1'b1;
      ld_kind <= load_kind(ld_taken[ld_run]);
      ld_data <= load_data(ld_run, ld_taken[ld_run]);
      ld_offer_cycle = cycle;
    end
  end

  // matrix engine, the dP of every run back to back. With +dp_after_start the dP of run B is held
  // back until the start of run B has been written.
  bit dp_go = 1'b0;
  bit dp_after_start = 1'b0;
  int dp_run = RUN_A;
  int dp_taken [2] = '{0, 0};
  int dp_offer_cycle = -1;

  always @(posedge clk) begin : engine
    bit taken;
    taken = dp_valid && dp_ready;

    if (taken) begin
      progress_cycle = cycle;
      if (!started[dp_run])
        fail($sformatf("dP beat %0d of run %s taken at cycle %0d, before the start of run %s was written",
                       dp_taken[dp_run], run_label(dp_run), cycle, run_label(dp_run)));
      dp_taken[dp_run]++;
      if (dp_taken[dp_run] == dp_beats(dp_run) && dp_run + 1 < run_count)
        dp_run++;
    end

    if (dp_valid && !taken) begin
      dp_valid <= 1'b1;
    end else if (!dp_go || dp_taken[dp_run] == dp_beats(dp_run) || (dp_after_start && !started[dp_run])) begin
      dp_valid <= 1'b0;
    end else begin
      dp_valid <= 1'b1;
      dp_data <= dp_mem[(dp_run*MAX_PASSES + case_pass(dp_run, dp_taken[dp_run] / DP_BEATS))*DP_BEATS
                        + dp_taken[dp_run] % DP_BEATS];
      dp_offer_cycle = cycle;
    end
  end

  // dS and dB sinks. Each stream is in order across the runs, so a beat belongs to the first run
  // that has not yet had all of its beats.
  int ds_run = RUN_A;
  int db_run = RUN_A;
  int ds_taken [2] = '{0, 0};
  int db_taken [2] = '{0, 0};
  int ds_matched [2] = '{0, 0};
  int db_matched [2] = '{0, 0};
  int ds_mismatches = 0;
  int db_mismatches = 0;

  always @(posedge clk) begin : ds_sink
    int run;
    int pass;
    int group;
    logic [63:0] expected;
    if (ds_valid && ds_ready) begin
      progress_cycle = cycle;
      if (ds_taken[ds_run] == ds_expected(ds_run) && ds_run + 1 < run_count)
        ds_run++;
      run = ds_run;
      pass = ds_taken[run] / GROUPS;
      group = ds_taken[run] % GROUPS;
      if (ds_taken[run] >= ds_expected(run)) begin
        fail($sformatf("dS beat 0x%016h at cycle %0d, beyond the %0d of run %s", ds_data, cycle, ds_expected(run),
                       run_label(run)));
      end else if (!started[run]) begin
        fail($sformatf("dS beat 0x%016h at cycle %0d taken as group %0d of pass %0d of run %s, before its start was written",
                       ds_data, cycle, group, pass, run_label(run)));
      end else begin
        expected = ds_mem[(run*MAX_PASSES + case_pass(run, pass))*GROUPS + group];
        if (ds_data == expected) begin
          ds_matched[run]++;
        end else begin
          ds_mismatches++;
          if (ds_mismatches <= MISMATCH_SHOWN)
            fail($sformatf("dS mismatch: run %s pass %0d group %0d: got 0x%016h, expected 0x%016h", run_label(run),
                           pass, group, ds_data, expected));
        end
      end
      ds_taken[run]++;
    end
    ds_ready <= 1'b1;
  end

  always @(posedge clk) begin : db_sink
    int run;
    logic [127:0] expected;
    if (db_valid && db_ready) begin
      progress_cycle = cycle;
      if (db_taken[db_run] == db_expected(db_run) && db_run + 1 < run_count)
        db_run++;
      run = db_run;
      if (db_expected(run) == 0) begin
        fail($sformatf("dB beat 0x%032h at cycle %0d in pass %0d of run %s, which has %0d passes", db_data, cycle,
                       ds_taken[run] / GROUPS, run_label(run), run_passes[run]));
      end else if (db_taken[run] >= db_expected(run)) begin
        fail($sformatf("dB beat 0x%032h at cycle %0d, beyond the %0d of run %s", db_data, cycle, db_expected(run),
                       run_label(run)));
      end else if (!started[run]) begin
        fail($sformatf("dB beat 0x%032h at cycle %0d taken as group %0d of run %s, before its start was written",
                       db_data, cycle, db_taken[run], run_label(run)));
      end else begin
        expected = db_mem[run*DRAIN_BEATS + db_taken[run]];
        if (db_data == expected) begin
          db_matched[run]++;
        end else begin
          db_mismatches++;
          if (db_mismatches <= MISMATCH_SHOWN)
            fail($sformatf("dB mismatch: run %s group %0d: got 0x%032h, expected 0x%032h", run_label(run),
                           db_taken[run], db_data, expected));
        end
      end
      db_taken[run]++;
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
    host_step = $sformatf("waiting for LSE/D half %0d to load pass %0d of run %s", half, pass, run_label(run));
    wait_status(WRITABLE + half);
    for (int q = 0; q < ROWS; q++) begin
      word = lsed_mem[(run*MAX_PASSES + case_pass(run, pass))*ROWS + q];
      addr = ADDR_LSED + 8'(2 * (ROWS*half + q));
      write_register(addr, word[31:0]);
      write_register(addr + 8'd1, word[63:32]);
    end
    write_register(ADDR_CONTROL, 32'(1 << (1 + half)));
  endtask

  // PASSES, SCALE and the LSE/D of the first two passes
  task automatic set_up_run(input int run);
    write_register(ADDR_PASSES, 32'(run_passes[run]));
    write_register(ADDR_SCALE, case_scale[run]);
    for (int p = 0; p < run_fed[run] && p < 2; p++)
      load_lsed_half(run, p);
  endtask

  task automatic start_run(input int run);
    logic [31:0] value;
    started[run] = 1'b1;
    if (ld_taken[run] == 0)
      $display("[%0t] start of run %s written at cycle %0d, no load beat of run %s taken", $time, run_label(run),
               cycle, run_label(run));
    else
      $display("[%0t] start of run %s written at cycle %0d, %0d of %0d load beats of run %s taken, the last at cycle %0d",
               $time, run_label(run), cycle, ld_taken[run], load_beats(run), run_label(run), ld_last_cycle);
    write_register(ADDR_CONTROL, 32'h1);
    read_register(ADDR_STATUS, value);
    if (!value[BUSY] || value[DONE])
      fail($sformatf("run %s: STATUS 0x%08h after start, expected busy 1 and done 0", run_label(run), value));
    read_register(ADDR_ERROR, value);
    if ((value & START_IGNORED) != '0)
      fail($sformatf("run %s: start ignored (ERROR 0x%08h)", run_label(run), value));
  endtask

  task automatic load_later_halves(input int run);
    for (int p = 2; p < run_fed[run]; p++)
      load_lsed_half(run, p);
  endtask

  task automatic wait_done(input int run);
    host_step = $sformatf("waiting for done of run %s", run_label(run));
    wait_status(DONE);
    $display("[%0t] run %s done at cycle %0d", $time, run_label(run), cycle);
  endtask

  task automatic check_streams(input int run);
    if (ds_taken[run] != ds_expected(run) || db_taken[run] != db_expected(run))
      fail($sformatf("run %s: %0d of %0d dS and %0d of %0d dB beats", run_label(run), ds_taken[run],
                     ds_expected(run), db_taken[run], db_expected(run)));
    if (ld_taken[run] != load_beats(run))
      fail($sformatf("run %s: %0d of %0d load beats taken", run_label(run), ld_taken[run], load_beats(run)));
    if (dp_taken[run] != dp_beats(run))
      fail($sformatf("run %s: %0d of %0d dP beats taken", run_label(run), dp_taken[run], dp_beats(run)));
  endtask

  // the sender fills the port with run B while run A ends, and the host loads run B's LSE/D halves
  // after run A's done. The start is written last, once nothing has moved for a while, so that the
  // block holds the full halves of run B with no run started.
  task automatic preload_test();
    int held;
    start_run(RUN_A);
    ld_go = 1'b1;
    dp_go = 1'b1;
    load_later_halves(RUN_A);
    wait_done(RUN_A);
    check_streams(RUN_A);

    host_step = "setting up run B";
    set_up_run(RUN_B);
    host_step = "waiting for the load port to settle before the start of run B";
    while (cycle - progress_cycle < QUIET_CYCLES)
      @(posedge clk);

    // the halves take two passes and the port up to two beats of the third
    held = (run_fed[RUN_B] > 2) ? BIAS_BEATS + 2*PASS_BEATS : load_beats(RUN_B);
    if (ld_taken[RUN_B] < held || ld_taken[RUN_B] > held + 2 || ld_taken[RUN_B] > load_beats(RUN_B))
      fail($sformatf("%0d load beats of run B taken before its start, expected %0d to %0d", ld_taken[RUN_B], held,
                     (held + 2 < load_beats(RUN_B)) ? held + 2 : load_beats(RUN_B)));
    if (run_fed[RUN_B] > 2 && !ld_valid)
      fail("sender idle before the start of run B, expected a beat of pass 2 waiting");
    start_run(RUN_B);
    load_later_halves(RUN_B);
    wait_done(RUN_B);

    repeat (300) @(posedge clk);
    check_streams(RUN_A);
    check_streams(RUN_B);
    expect_register(ADDR_STATUS, STATUS_IDLE | 32'(1 << DONE), "STATUS after run B");
    expect_register(ADDR_ERROR, '0, "ERROR after run B");
  endtask

  // every fed pass is checked, and then the run, which cannot end, is stopped by rst_n
  task automatic long_test();
    logic [31:0] value;
    start_run(RUN_A);
    ld_go = 1'b1;
    dp_go = 1'b1;
    load_later_halves(RUN_A);
    host_step = $sformatf("waiting for the dS of the %0d fed passes", run_fed[RUN_A]);
    while (ds_taken[RUN_A] < ds_expected(RUN_A))
      @(posedge clk);
    $display("[%0t] last dS beat of pass %0d taken at cycle %0d", $time, run_fed[RUN_A] - 1, cycle);

    // no beat may follow while the next pass has no Q and K
    host_step = "checking that the run stays active";
    repeat (QUIET_CYCLES) @(posedge clk);
    read_register(ADDR_STATUS, value);
    if (!value[BUSY] || value[DONE] || !value[CORE_READY])
      fail($sformatf("STATUS 0x%08h after the last fed pass, expected busy 1, done 0 and core_ready 1", value));
    check_streams(RUN_A);
    expect_register(ADDR_ERROR, '0, "ERROR after the last fed pass");

    host_step = "resetting the core";
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    $display("[%0t] rst_n asserted at cycle %0d, STATUS 0x%08h before it", $time, cycle, value);
    #20;
    rst_n = 1'b1;
    do
      read_register(ADDR_STATUS, value);
    while (!value[CORE_READY] && !finished);
    if (value != STATUS_IDLE)
      fail($sformatf("STATUS 0x%08h after the reset, expected 0x%08h", value, STATUS_IDLE));
    expect_register(ADDR_ERROR, ABORTED, "ERROR after the reset");
  endtask

  // test sequence
  initial begin : main
    string case_list;
    string names [$];
    int begin_index;
    int fed;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_test();
    end
    if (!$value$plusargs("case=%s", case_list)) begin
      fail("no +case given");
      finish_test();
    end
    begin_index = 0;
    for (int i = 0; i <= case_list.len(); i++)
      if (i == case_list.len() || case_list.getc(i) == ",") begin
        names.push_back(case_list.substr(begin_index, i - 1));
        begin_index = i + 1;
      end
    foreach (names[i])
      if (names[i].len() == 0) begin
        fail($sformatf("+case=%s: empty case name", case_list));
        finish_test();
      end
    dp_after_start = $test$plusargs("dp_after_start");

    case (test_name)
      "preload": begin
        if (names.size() != 2 || $test$plusargs("passes=")) begin
          fail($sformatf("+case=%s: run A and run B expected, and no +passes", case_list));
          finish_test();
        end
        run_count = 2;
        for (int r = 0; r < 2; r++) begin
          load_case(r, names[r]);
          run_passes[r] = case_passes[r];
          run_fed[r] = case_passes[r];
        end
      end
      "long": begin
        if (!$value$plusargs("passes=%d", fed))
          fed = 7;
        if (names.size() != 1 || fed < 1 || fed > MAX_FED || dp_after_start) begin
          fail($sformatf("+case=%s +passes=%0d: one case and 1 to %0d passes expected, and no +dp_after_start",
                         case_list, fed, MAX_FED));
          finish_test();
        end
        run_count = 1;
        load_case(RUN_A, names[0]);
        run_passes[RUN_A] = LONG_PASSES;
        run_fed[RUN_A] = fed;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_test();
      end
    endcase
    for (int r = 0; r < run_count; r++) begin
      $display("run %s: case %s, PASSES %0d, %0d passes fed, scale 0x%08h", run_label(r), case_names[r],
               run_passes[r], run_fed[r], case_scale[r]);
      cycle_limit += 10000 * run_fed[r];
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
    host_step = "waiting for core_ready";
    wait_status(CORE_READY);

    host_step = "setting up run A";
    set_up_run(RUN_A);
    if (test_name == "preload")
      preload_test();
    else
      long_test();
    finish_test();
  end

endmodule
