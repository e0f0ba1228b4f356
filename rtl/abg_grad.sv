module abg_grad (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         clear,
  input  logic         rst_n_sync,
  input  logic         dp_valid,
  input  logic [63:0]  dp_data,
  output logic         dp_ready,
  output logic         ds_valid,
  output logic [63:0]  ds_data,
  input  logic         ds_ready,
  input  logic         grp_valid,
  input  logic [123:0] grp_p,
  input  logic [31:0]  grp_d,
  input  logic [4:0]   grp_q,
  input  logic [3:0]   grp_j,
  input  logic         grp_first,
  input  logic         grp_last,
  output logic         grp_pop,
  output logic         red_valid,
  output logic [127:0] red_ds,
  output logic [4:0]   red_q,
  output logic [3:0]   red_j,
  output logic         red_first,
  output logic         red_last,
  input  logic         drain_pop
);

  import abg_pkg::*;

  localparam int TAG_BITS = 11;
  localparam int SKID_DEPTH = DS_DEPTH - 1;

  // dP port: the take at an edge is known at that edge, so that the ready flop can follow it
  logic        ready_q;
  logic        clear_q;
  logic        stale_q;
  logic        take;
  logic        second_expected;

  assign dp_ready = ready_q & ~stale_q & rst_n_sync;

  // a beat offered when an abort begins belongs to the aborted run, so ready stays low until
  // dp_valid has been low at an edge. The guard runs on the free clock, because the engine may
  // withdraw the beat while the unit's gate is closed between runs.
  always_ff @(posedge free_clk) begin
    clear_q <= clear;
  end

  always_ff @(posedge free_clk) begin
    if (clear & ~clear_q) begin
      stale_q <= 1'b1;
    end else if (~dp_valid) begin
      stale_q <= 1'b0;
    end
  end
  assign take = dp_valid & dp_ready;

  // pin register
  logic        take_q;
  logic        take_second_q;
  logic [63:0] dp_data_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      take_q <= 1'b0;
      second_expected <= 1'b0;
    end else begin
      take_q <= take;
      if (take) begin
        second_expected <= ~second_expected;
      end
    end
  end

  always_ff @(posedge clk) begin
    take_second_q <= second_expected;
    dp_data_q <= dp_data;
  end

  logic first_taken;

  assign first_taken = take_q & ~take_second_q;
  assign grp_pop = first_taken;

  // credits for dS output slots and drain slots
  logic [2:0] ds_credit;
  logic [2:0] drain_credit;
  logic       ds_leaves;

  always_ff @(posedge clk) begin
    if (clear) begin
      ds_credit <= 3'(DS_DEPTH);
      drain_credit <= 3'(DRAIN_DEPTH);
    end else begin
      ds_credit <= ds_credit - {2'd0, first_taken} + {2'd0, ds_leaves};
      drain_credit <= drain_credit - {2'd0, first_taken & grp_last} + {2'd0, drain_pop};
    end
  end

  // A first beat may be taken at the next edge when the group's P values are queued and its
  // output slots are reserved. Ready stays low for two edges after a second beat, so that first
  // beats are at least four edges apart and reducer beats, which follow second beats, are too.
  logic accept;

  assign accept = grp_valid & ~take_q & (ds_credit != 3'd0) & (~grp_last | (drain_credit != 3'd0));

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_q <= 1'b0;
    end else if (take) begin
      ready_q <= ~second_expected;
    end else if (second_expected) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= accept;
    end
  end

  // group register, loaded when the group leaves the P queue
  logic [61:0]         group_p_high;
  logic [31:0]         group_d;
  logic [TAG_BITS-1:0] group_tag;

  always_ff @(posedge clk) begin
    if (first_taken) begin
      group_p_high <= grp_p[123:62];
      group_d <= grp_d;
      group_tag <= {grp_q, grp_j, grp_first, grp_last};
    end
  end

  // dP register: both words of a beat with their P values
  logic                dp_reg_valid;
  logic                dp_reg_second;
  logic [63:0]         dp_reg_data;
  logic [61:0]         dp_reg_p;
  logic [TAG_BITS-1:0] dp_reg_tag;

  always_ff @(posedge clk) begin
    if (clear) begin
      dp_reg_valid <= 1'b0;
    end else begin
      dp_reg_valid <= take_q;
    end
  end

  always_ff @(posedge clk) begin
    dp_reg_second <= take_second_q;
    dp_reg_data <= dp_data_q;
    dp_reg_p <= take_second_q ? group_p_high : grp_p[61:0];
    dp_reg_tag <= take_second_q ? group_tag : {grp_q, grp_j, grp_first, grp_last};
  end

  // u = dP - D
  logic [31:0] d_negated;
  logic [31:0] difference [2];

  assign d_negated = {~group_d[31], group_d[30:0]};

  for (genvar w = 0; w < 2; w++) begin : g_subtract
    abg_fp32_add subtracter (
      .clk (clk),
      .a   (dp_reg_data[32 * w +: 32]),
      .b   (d_negated),
      .sum (difference[w])
    );
  end

  localparam int MUL_STAGE = LAT_FP_ADD;
  localparam int PACK_STAGE = LAT_FP_ADD + LAT_FP_MUL;

  logic                beat_valid_pipe [1:PACK_STAGE];
  logic                beat_second_pipe [1:PACK_STAGE];
  logic [TAG_BITS-1:0] beat_tag_pipe [1:PACK_STAGE];
  logic [61:0]         beat_p_pipe [1:MUL_STAGE];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int i = 1; i <= PACK_STAGE; i++) begin
        beat_valid_pipe[i] <= 1'b0;
      end
    end else begin
      beat_valid_pipe[1] <= dp_reg_valid;
      for (int i = 2; i <= PACK_STAGE; i++) begin
        beat_valid_pipe[i] <= beat_valid_pipe[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_second_pipe[1] <= dp_reg_second;
    beat_tag_pipe[1] <= dp_reg_tag;
    beat_p_pipe[1] <= dp_reg_p;
    for (int i = 2; i <= PACK_STAGE; i++) begin
      beat_second_pipe[i] <= beat_second_pipe[i - 1];
      beat_tag_pipe[i] <= beat_tag_pipe[i - 1];
    end
    for (int i = 2; i <= MUL_STAGE; i++) begin
      beat_p_pipe[i] <= beat_p_pipe[i - 1];
    end
  end

  // dS = P x u. P is never negative, so it travels as 31 bits and its sign is zero here.
  logic [31:0] gradient [2];

  for (genvar w = 0; w < 2; w++) begin : g_multiply
    abg_fp32_mul multiplier (
      .clk     (clk),
      .a       ({1'b0, beat_p_pipe[MUL_STAGE][31 * w +: 31]}),
      .b       (difference[w]),
      .product (gradient[w])
    );
  end

  // the first beat's results wait for the second beat
  logic        result_valid;
  logic        result_second;
  logic [63:0] first_results;

  assign result_valid = beat_valid_pipe[PACK_STAGE];
  assign result_second = beat_second_pipe[PACK_STAGE];

  always_ff @(posedge clk) begin
    if (result_valid & ~result_second) begin
      first_results <= {gradient[1], gradient[0]};
    end
  end

  // round to BF16 and pack
  logic [127:0] group_results;
  logic [63:0]  rounded;

  assign group_results = {gradient[1], gradient[0], first_results};

  for (genvar i = 0; i < 4; i++) begin : g_round
    logic [31:0] value;
    logic        value_nan;
    logic        carry;

    assign value = group_results[32 * i +: 32];
    assign value_nan = (value[30:23] == 8'hFF) & (value[22:0] != 23'd0);
    assign carry = (value[15:0] > 16'h8000) | ((value[15:0] == 16'h8000) & value[16]);
    assign rounded[16 * i +: 16] = value_nan ? BF16_QNAN : value[31:16] + {15'd0, carry};
  end

  logic        pack_valid;
  logic [63:0] pack_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      pack_valid <= 1'b0;
      red_valid <= 1'b0;
    end else begin
      pack_valid <= result_valid & result_second;
      red_valid <= result_valid & result_second;
    end
  end

  always_ff @(posedge clk) begin
    pack_data <= rounded;
    red_ds <= group_results;
    {red_q, red_j, red_first, red_last} <= beat_tag_pipe[PACK_STAGE];
  end

  // dS output register with a skid FIFO behind it; credits keep room for every accepted group
  logic [63:0] skid [SKID_DEPTH];
  logic [1:0]  skid_read;
  logic [1:0]  skid_write;
  logic [2:0]  skid_count;
  logic        output_free;
  logic        skid_empty;
  logic        skid_pop;
  logic        skid_push;

  assign output_free = ~ds_valid | ds_ready;
  assign skid_empty = skid_count == 3'd0;
  assign skid_pop = output_free & ~skid_empty;
  assign skid_push = pack_valid & ~(output_free & skid_empty);
  assign ds_leaves = ds_valid & ds_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      ds_valid <= 1'b0;
      skid_read <= 2'd0;
      skid_write <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (output_free) begin
        ds_valid <= pack_valid | ~skid_empty;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      skid_count <= skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
    end
  end

  // A result is written at the write pointer even when it goes straight to the output register,
  // where the slot is free and the pointer stays, so that ds_ready does not reach the FIFO's
  // write enables.
  always_ff @(posedge clk) begin
    if (pack_valid) begin
      skid[skid_write] <= pack_data;
    end
    if (skid_pop) begin
      ds_data <= skid[skid_read];
    end else if (output_free) begin
      ds_data <= pack_data;
    end
  end

endmodule
