module grad_tb;

  import abg_pkg::*;

  localparam int MAX_GROUPS = 1024;
  localparam int BACK_TO_BACK = 60;
  localparam int WITH_GAPS = 120;

  logic         clk;
  logic         clear;
  logic         rst_n_sync;
  logic         dp_valid;
  logic [63:0]  dp_data;
  logic         dp_ready;
  logic         ds_valid;
  logic [63:0]  ds_data;
  logic         ds_ready;
  logic         grp_valid;
  logic [123:0] grp_p;
  logic [31:0]  grp_d;
  logic [4:0]   grp_q;
  logic [3:0]   grp_j;
  logic         grp_first;
  logic         grp_last;
  logic         grp_pop;
  logic         red_valid;
  logic [127:0] red_ds;
  logic [4:0]   red_q;
  logic [3:0]   red_j;
  logic         red_first;
  logic         red_last;
  logic         drain_pop;

  abg_grad dut (
    .clk        (clk),
    .free_clk   (clk),
    .clear      (clear),
    .rst_n_sync (rst_n_sync),
    .dp_valid   (dp_valid),
    .dp_data    (dp_data),
    .dp_ready   (dp_ready),
    .ds_valid   (ds_valid),
    .ds_data    (ds_data),
    .ds_ready   (ds_ready),
    .grp_valid  (grp_valid),
    .grp_p      (grp_p),
    .grp_d      (grp_d),
    .grp_q      (grp_q),
    .grp_j      (grp_j),
    .grp_first  (grp_first),
    .grp_last   (grp_last),
    .grp_pop    (grp_pop),
    .red_valid  (red_valid),
    .red_ds     (red_ds),
    .red_q      (red_q),
    .red_j      (red_j),
    .red_first  (red_first),
    .red_last   (red_last),
    .drain_pop  (drain_pop)
  );

  logic [127:0] lines [4 * MAX_GROUPS];
  logic [127:0] p_values [MAX_GROUPS];
  logic [31:0]  d_values [MAX_GROUPS];
  logic [127:0] dp_values [MAX_GROUPS];
  logic [127:0] ds_values [MAX_GROUPS];
  string        file;
  int           groups;
  int           errors;
  int           cycle;
  int           head;
  int           available;
  int           ds_count;
  int           red_count;
  int           last_red_cycle;
  int           first_take [MAX_GROUPS];
  int           second_take [MAX_GROUPS];
  int           accepted;
  int           accepted_last;
  int           drained;
  int           drain_due [$];
  int           latency_checked;
  int           max_latency;

  function automatic logic [15:0] to_bf16(logic [31:0] value);
    logic [31:0] sum;
    if (value[30:23] == 8'hFF && value[22:0] != 23'd0) begin
      return 16'h7FC0;
    end
    sum = value + 32'h7FFF + {31'd0, value[16]};
    return sum[31:16];
  endfunction

  function automatic int group_q(int g);
    return g % 32;
  endfunction

  function automatic int group_j(int g);
    return (g * 7) % 16;
  endfunction

  function automatic logic group_first(int g);
    return g < 100;
  endfunction

  function automatic logic group_last(int g);
    return g >= 150;
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // P queue model
  assign grp_valid = head < available;
  assign grp_p = {p_values[head][126:96], p_values[head][94:64], p_values[head][62:32], p_values[head][30:0]};
  assign grp_d = d_values[head];
  assign grp_q = 5'(group_q(head));
  assign grp_j = 4'(group_j(head));
  assign grp_first = group_first(head);
  assign grp_last = group_last(head);

  // port monitors
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (grp_pop) begin
      if (!grp_valid) begin
        errors++;
        $display("grad: pop of an empty queue at cycle %0d", cycle);
      end
      accepted++;
      if (grp_last) begin
        accepted_last++;
      end
      head <= head + 1;
    end
    if (accepted - ds_count > DS_DEPTH) begin
      errors++;
      $display("grad: %0d groups accepted past the dS slots", accepted - ds_count);
    end
    if (accepted_last - drained > DRAIN_DEPTH) begin
      errors++;
      $display("grad: %0d last-pass groups accepted past the drain slots", accepted_last - drained);
    end

    if (ds_valid && ds_ready) begin
      logic [63:0] expected;
      for (int i = 0; i < 4; i++) begin
        expected[16 * i +: 16] = to_bf16(ds_values[ds_count][32 * i +: 32]);
      end
      if (ds_data !== expected) begin
        errors++;
        if (errors <= 10) begin
          $display("grad: dS beat %0d is %h, expected %h", ds_count, ds_data, expected);
        end
      end
      if (ds_count < WITH_GAPS) begin
        int latency;
        int gap;
        latency = cycle - 1 - first_take[ds_count];
        gap = second_take[ds_count] - first_take[ds_count] - 1;
        latency_checked++;
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency != LAT_DS + gap) begin
          errors++;
          $display("grad: group %0d latency %0d with gap %0d, expected %0d", ds_count, latency, gap, LAT_DS + gap);
        end
      end
      ds_count <= ds_count + 1;
    end

    if (red_valid) begin
      if (red_ds !== ds_values[red_count] || red_q !== 5'(group_q(red_count)) || red_j !== 4'(group_j(red_count)) ||
          red_first !== group_first(red_count) || red_last !== group_last(red_count)) begin
        errors++;
        if (errors <= 10) begin
          $display("grad: reducer beat %0d is %h, expected %h", red_count, red_ds, ds_values[red_count]);
        end
      end
      if (red_count > 0 && cycle - last_red_cycle < 4) begin
        errors++;
        $display("grad: reducer beats %0d cycles apart", cycle - last_red_cycle);
      end
      if (red_last) begin
        drain_due.push_back(cycle + ((red_count < WITH_GAPS) ? 2 : $urandom_range(1, 60)));
      end
      last_red_cycle <= cycle;
      red_count <= red_count + 1;
    end
  end

  // drain slots come back in order, one a cycle at most
  always @(posedge clk) begin
    #1;
    drain_pop = 1'b0;
    if (drain_due.size() != 0 && drain_due[0] <= cycle) begin
      void'(drain_due.pop_front());
      drain_pop = 1'b1;
      drained++;
    end
  end

  // dS sink
  always @(posedge clk) begin
    #1;
    ds_ready = (ds_count < WITH_GAPS) ? 1'b1 : ($urandom_range(0, 9) < 7);
  end

  // P values arrive late for some groups
  always @(posedge clk) begin
    #1;
    if (available < groups) begin
      if (available < WITH_GAPS || $urandom_range(0, 5) == 0) begin
        available = available + 1;
      end
    end
  end

  // dP driver
  task automatic offer(logic [63:0] data, output int taken_cycle);
    dp_valid = 1'b1;
    dp_data = data;
    do begin
      @(posedge clk);
    end while (!dp_ready);
    taken_cycle = cycle;
    #1;
    dp_valid = 1'b0;
    dp_data = 'x;
  endtask

  initial begin
    for (int i = 0; i < 4 * MAX_GROUPS; i++) begin
      lines[i] = '1;
    end
    if (!$value$plusargs("vectors=%s", file)) begin
      file = "tests/cases/unit/grad.hex";
    end
    $readmemh(file, lines);
    groups = 0;
    while (groups < MAX_GROUPS && lines[4 * groups] !== '1) begin
      for (int i = 0; i < 4; i++) begin
        if (lines[4 * groups + i][127]) begin
          $fatal(1, "grad: vector %0d has a negative P, which the P queue cannot carry", 4 * groups + i);
        end
        p_values[groups][32 * i +: 32] = lines[4 * groups + i][127:96];
        dp_values[groups][32 * i +: 32] = lines[4 * groups + i][95:64];
        ds_values[groups][32 * i +: 32] = lines[4 * groups + i][31:0];
      end
      d_values[groups] = lines[4 * groups][63:32];
      groups++;
    end
    if (groups < WITH_GAPS) begin
      $fatal(1, "grad: %0d groups read, at least %0d needed", groups, WITH_GAPS);
    end

    cycle = 0;
    errors = 0;
    head = 0;
    available = 0;
    ds_count = 0;
    red_count = 0;
    accepted = 0;
    accepted_last = 0;
    drained = 0;
    latency_checked = 0;
    max_latency = 0;
    clear = 1'b1;
    rst_n_sync = 1'b0;
    dp_valid = 1'b0;
    drain_pop = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (dp_ready !== 1'b0) begin
      errors++;
      $display("grad: dp_ready high in reset");
    end
    clear = 1'b0;
    rst_n_sync = 1'b1;

    for (int g = 0; g < groups; g++) begin
      int gap;
      gap = (g < BACK_TO_BACK) ? 0 : (g < WITH_GAPS) ? g % 3 : $urandom_range(0, 3);
      if (g >= WITH_GAPS) begin
        repeat ($urandom_range(0, 4)) @(posedge clk);
        #1;
      end
      offer(dp_values[g][63:0], first_take[g]);
      repeat (gap) @(posedge clk);
      #1;
      offer(dp_values[g][127:64], second_take[g]);
    end

    repeat (200) @(posedge clk);
    #1;

    // the ready gate follows the synchronized reset within the cycle
    rst_n_sync = 1'b0;
    #1;
    if (dp_ready !== 1'b0) begin
      errors++;
      $display("grad: dp_ready high while rst_n_sync is low");
    end

    if (ds_count != groups || red_count != groups || drained != groups - 150) begin
      errors++;
      $display("grad: %0d dS beats, %0d reducer beats, %0d drained, expected %0d, %0d, %0d", ds_count, red_count,
               drained, groups, groups, groups - 150);
    end
    if (errors != 0) begin
      $fatal(1, "grad: %0d errors in %0d groups", errors, groups);
    end
    $display("grad: %0d groups passed, latency checked on %0d groups (at most %0d cycles)", groups, latency_checked,
             max_latency);
    $finish;
  end

endmodule
