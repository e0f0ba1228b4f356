module abg_core_control (
  input  logic        clk,
  input  logic        rst_n_sync,

  input  logic        reg_report,
  input  logic        reg_report_ack,
  input  logic        start_req,
  input  logic [1:0]  lsed_full,
  input  logic        load_error_ack,
  input  logic [15:0] reg_passes,
  input  logic [31:0] reg_scale,

  output logic        core_report,
  output logic        core_report_ack,
  output logic        in_abort,
  output logic        start_ack,
  output logic        busy,
  output logic        done,
  output logic        run_aborted,
  output logic        load_closed,
  output logic        load_error_flag,
  output logic [1:0]  lsed_full_sync,

  output logic        run_start,
  output logic [15:0] passes,
  output logic [31:0] scale,
  input  logic        run_done,
  input  logic        load_error
);

  logic reg_report_sync;
  logic reg_report_ack_sync;
  logic start_req_sync;
  logic load_error_ack_sync;
  logic accept;
  logic abort_exit;
  logic own_reset;
  logic reg_reset;

  // reg_clk levels
  abg_sync2 reg_report_sync2 (
    .clk (clk),
    .d   (reg_report),
    .q   (reg_report_sync)
  );

  abg_sync2 reg_report_ack_sync2 (
    .clk (clk),
    .d   (reg_report_ack),
    .q   (reg_report_ack_sync)
  );

  abg_sync2 start_req_sync2 (
    .clk (clk),
    .d   (start_req),
    .q   (start_req_sync)
  );

  abg_sync2 lsed_full0_sync2 (
    .clk (clk),
    .d   (lsed_full[0]),
    .q   (lsed_full_sync[0])
  );

  abg_sync2 lsed_full1_sync2 (
    .clk (clk),
    .d   (lsed_full[1]),
    .q   (lsed_full_sync[1])
  );

  abg_sync2 load_error_ack_sync2 (
    .clk (clk),
    .d   (load_error_ack),
    .q   (load_error_ack_sync)
  );

  // reset report, held until the register side has seen it
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      core_report <= 1'b1;
    end else if (reg_report_ack_sync) begin
      core_report <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      core_report_ack <= 1'b0;
    end else begin
      core_report_ack <= reg_report_sync;
    end
  end

  // abort is left only once both reports and both acknowledges are low; a start request seen
  // before then is stale, because the register side clears it when it sees the report
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      in_abort <= 1'b1;
    end else if (reg_report_sync) begin
      in_abort <= 1'b1;
    end else if (~core_report & ~core_report_ack & ~reg_report_ack_sync) begin
      in_abort <= 1'b0;
    end
  end

  assign abort_exit = in_abort & ~reg_report_sync & ~core_report & ~core_report_ack
                    & ~reg_report_ack_sync;

  // cause of the abort: the core's own reset, a report of a register-side reset, or both. At a
  // reset of both domains the register side's report is held until the core acknowledges it, so
  // the core sees it before the abort ends.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      own_reset <= 1'b1;
      reg_reset <= 1'b0;
    end else if (reg_report_sync) begin
      reg_reset <= 1'b1;
    end else if (abort_exit) begin
      own_reset <= 1'b0;
      reg_reset <= 1'b0;
    end
  end

  // after a reset of one domain alone the load port stays closed until the host's next start is
  // accepted, because a sender that has not yet learned of the abort may still offer a beat of
  // the aborted run; after a reset of both domains it opens when the abort ends
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      load_closed <= 1'b0;
    end else if (abort_exit) begin
      load_closed <= ~(own_reset & reg_reset);
    end else if (accept) begin
      load_closed <= 1'b0;
    end
  end

  // start handshake and run state
  assign accept = start_req_sync & ~start_ack & ~busy & ~in_abort & ~reg_report_sync;

  always_ff @(posedge clk) begin
    if (!rst_n_sync | in_abort | reg_report_sync) begin
      start_ack <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      run_start <= 1'b0;
    end else begin
      run_start <= accept;
      if (accept) begin
        start_ack <= 1'b1;
        busy <= 1'b1;
        done <= 1'b0;
      end else begin
        if (~start_req_sync) begin
          start_ack <= 1'b0;
        end
        if (run_done) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // configuration is held stable by the register side while start_req is high
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      passes <= 16'd1;
      scale <= 32'h3E00_0000;
    end else if (accept) begin
      passes <= reg_passes;
      scale <= reg_scale;
    end
  end

  // run lost to a register-side reset, reported once the register side is ready again
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      run_aborted <= 1'b0;
    end else if (reg_report_sync & ~in_abort) begin
      run_aborted <= busy;
    end else if (accept) begin
      run_aborted <= 1'b0;
    end
  end

  // load error level, cleared by the register side's acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      load_error_flag <= 1'b0;
    end else if (load_error) begin
      load_error_flag <= 1'b1;
    end else if (load_error_ack_sync) begin
      load_error_flag <= 1'b0;
    end
  end

endmodule
