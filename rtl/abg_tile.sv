module abg_tile
  import abg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [1:0]   ld_kind,
  input  logic [127:0] ld_data,

  input  logic         dp_valid,
  output logic         dp_ready,
  input  logic [63:0]  dp_data,

  output logic         ds_valid,
  input  logic         ds_ready,
  output logic [63:0]  ds_data,

  output logic         db_valid,
  input  logic         db_ready,
  output logic [127:0] db_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets and abort
  logic         core_rst_n_sync;
  logic         reg_rst_n_sync;
  logic         in_abort;
  logic         clear;

  // register side to core
  logic         reg_report;
  logic         reg_report_ack;
  logic         start_req;
  logic [1:0]   lsed_full;
  logic [1:0]   lsed_full_sync;
  logic         load_error_ack;
  logic [15:0]  reg_passes;
  logic [31:0]  reg_scale;

  // core to register side
  logic         core_report;
  logic         core_report_ack;
  logic         start_ack;
  logic         busy;
  logic         done;
  logic         run_aborted;
  logic         load_closed;
  logic         load_error_flag;
  logic [1:0]   lsed_consumed;

  // run configuration
  logic         run_start;
  logic         run_done;
  logic [15:0]  passes;
  logic [31:0]  scale;

  // LSE/D register file
  logic         lsed_wen;
  logic [5:0]   lsed_waddr;
  logic [63:0]  lsed_wdata;
  logic         lsed_rd_en;
  logic [5:0]   lsed_rd_addr;
  logic [63:0]  lsed_rd_data;

  // loader
  logic [1:0]   q_full;
  logic [1:0]   k_full;
  logic         bias_full;
  logic [1:0]   q_loaded;
  logic [1:0]   k_loaded;
  logic         bias_loaded;
  logic         load_error;
  logic [3:0][1:0] q_we;
  logic [3:0][1:0] k_we;
  logic         bias_we;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         loader_active;

  // issue
  logic         rd_en;
  logic         rd_half;
  logic [6:0]   q_addr;
  logic [7:0]   k_addr;
  logic [1:0]   rd_chunk;
  logic         bias_rd_en;
  logic [7:0]   bias_rd_addr;
  logic         bias_rd_sel;
  logic [4:0]   tag_q;
  logic [5:0]   tag_k;
  logic         tag_first;
  logic         tag_last;
  logic [31:0]  lse;
  logic [31:0]  d;
  logic         pq_release;

  // score path
  logic [3:0]        group_valid;
  logic [3:0][31:0]  group_sum;
  logic [3:0][1:0]   group_chunk;
  logic         s_valid;
  logic [31:0]  s;
  logic         grp_valid;
  logic [123:0] grp_p;
  logic [31:0]  grp_d;
  logic [4:0]   grp_q;
  logic [3:0]   grp_j;
  logic         grp_first;
  logic         grp_last;
  logic         grp_pop;

  // gradient to reducer
  logic         red_valid;
  logic [127:0] red_ds;
  logic [4:0]   red_q;
  logic [3:0]   red_j;
  logic         red_first;
  logic         red_last;
  logic         drain_pop;
  logic         reducer_active;

  // gated clocks
  logic [3:0]   lane_write;
  logic [3:0]   lane_enable;
  logic [3:0]   lane_clk;
  logic         score_enable;
  logic         score_clk;
  logic         grad_enable;
  logic         grad_clk;
  logic         reducer_enable;
  logic         reducer_clk;
  logic         loader_enable;
  logic         loader_clk;

  // reset synchronizers
  abg_reset_sync core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  abg_reset_sync reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_n_sync)
  );

  assign clear = ~core_rst_n_sync | in_abort;

  // clock gates open on work or while the domain is in reset or abort
  for (genvar g = 0; g < 4; g++) begin : g_lane_gate
    assign lane_write[g] = (|q_we[g]) | (|k_we[g]);
    assign lane_enable[g] = busy | lane_write[g] | clear;

    abg_icg lane_gate (
      .clk         (clk),
      .enable      (lane_enable[g]),
      .test_enable (scan_en),
      .gclk        (lane_clk[g])
    );
  end

  assign score_enable = busy | bias_we | clear;
  assign grad_enable = busy | clear;
  assign reducer_enable = red_valid | reducer_active | clear;
  assign loader_enable = loader_active | clear;

  abg_icg score_gate (
    .clk         (clk),
    .enable      (score_enable),
    .test_enable (scan_en),
    .gclk        (score_clk)
  );

  abg_icg grad_gate (
    .clk         (clk),
    .enable      (grad_enable),
    .test_enable (scan_en),
    .gclk        (grad_clk)
  );

  abg_icg reducer_gate (
    .clk         (clk),
    .enable      (reducer_enable),
    .test_enable (scan_en),
    .gclk        (reducer_clk)
  );

  abg_icg loader_gate (
    .clk         (clk),
    .enable      (loader_enable),
    .test_enable (scan_en),
    .gclk        (loader_clk)
  );

  // register port and crossings
  abg_regs regs (
    .clk             (reg_clk),
    .rst_n_sync      (reg_rst_n_sync),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_report      (reg_report),
    .reg_report_ack  (reg_report_ack),
    .start_req       (start_req),
    .lsed_full       (lsed_full),
    .load_error_ack  (load_error_ack),
    .passes          (reg_passes),
    .scale           (reg_scale),
    .core_report     (core_report),
    .core_report_ack (core_report_ack),
    .core_abort      (in_abort),
    .start_ack       (start_ack),
    .busy            (busy),
    .done            (done),
    .lsed_consumed   (lsed_consumed),
    .run_aborted     (run_aborted),
    .load_error_flag (load_error_flag),
    .lsed_wen        (lsed_wen),
    .lsed_waddr      (lsed_waddr),
    .lsed_wdata      (lsed_wdata)
  );

  abg_core_control core_control (
    .clk             (clk),
    .rst_n_sync      (core_rst_n_sync),
    .reg_report      (reg_report),
    .reg_report_ack  (reg_report_ack),
    .start_req       (start_req),
    .lsed_full       (lsed_full),
    .load_error_ack  (load_error_ack),
    .reg_passes      (reg_passes),
    .reg_scale       (reg_scale),
    .core_report     (core_report),
    .core_report_ack (core_report_ack),
    .in_abort        (in_abort),
    .start_ack       (start_ack),
    .busy            (busy),
    .done            (done),
    .run_aborted     (run_aborted),
    .load_closed     (load_closed),
    .load_error_flag (load_error_flag),
    .lsed_full_sync  (lsed_full_sync),
    .run_start       (run_start),
    .passes          (passes),
    .scale           (scale),
    .run_done        (run_done),
    .load_error      (load_error)
  );

  // LSE/D store, written on reg_clk and read on clk
  abg_regfile_64x64 lsed_file (
    .wclk    (reg_clk),
    .wen     (lsed_wen),
    .waddr   (lsed_waddr),
    .wdata   (lsed_wdata),
    .rclk    (clk),
    .ren     (lsed_rd_en),
    .raddr   (lsed_rd_addr),
    .rdata   (lsed_rd_data),
    .scan_en (scan_en)
  );

  // load port
  abg_loader loader (
    .clk         (clk),
    .gated_clk   (loader_clk),
    .clear       (clear),
    .rst_n_sync  (core_rst_n_sync),
    .closed      (load_closed),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_kind     (ld_kind),
    .ld_data     (ld_data),
    .q_full      (q_full),
    .k_full      (k_full),
    .bias_full   (bias_full),
    .q_loaded    (q_loaded),
    .k_loaded    (k_loaded),
    .bias_loaded (bias_loaded),
    .load_error  (load_error),
    .q_we        (q_we),
    .k_we        (k_we),
    .bias_we     (bias_we),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .active      (loader_active)
  );

  // pass and position issue
  abg_sequencer sequencer (
    .clk           (clk),
    .clear         (clear),
    .run_start     (run_start),
    .passes        (passes),
    .run_done      (run_done),
    .q_loaded      (q_loaded),
    .k_loaded      (k_loaded),
    .bias_loaded   (bias_loaded),
    .q_full        (q_full),
    .k_full        (k_full),
    .bias_full     (bias_full),
    .lsed_full     (lsed_full_sync),
    .lsed_consumed (lsed_consumed),
    .rd_en         (rd_en),
    .rd_half       (rd_half),
    .q_addr        (q_addr),
    .k_addr        (k_addr),
    .rd_chunk      (rd_chunk),
    .bias_rd_en    (bias_rd_en),
    .bias_rd_addr  (bias_rd_addr),
    .bias_rd_sel   (bias_rd_sel),
    .lsed_rd_en    (lsed_rd_en),
    .lsed_rd_addr  (lsed_rd_addr),
    .lsed_rd_data  (lsed_rd_data),
    .tag_q         (tag_q),
    .tag_k         (tag_k),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .lse           (lse),
    .d             (d),
    .pq_release    (pq_release),
    .drain_pop     (drain_pop),
    .ds_valid      (ds_valid)
  );

  // operand clusters; group g takes the low or high 64 bits of a load beat as g is even or odd
  for (genvar g = 0; g < 4; g++) begin : g_lane
    abg_lane_group lane_group (
      .clk       (lane_clk[g]),
      .clear     (clear),
      .scan_en   (scan_en),
      .rd_en     (rd_en),
      .rd_half   (rd_half),
      .q_addr    (q_addr),
      .k_addr    (k_addr),
      .rd_chunk  (rd_chunk),
      .q_we      (q_we[g]),
      .q_waddr   (write_addr[6:0]),
      .q_wdata   (write_data[64*(g%2) +: 64]),
      .k_we      (k_we[g]),
      .k_waddr   (write_addr),
      .k_wdata   (write_data[64*(g%2) +: 64]),
      .sum_valid (group_valid[g]),
      .sum       (group_sum[g]),
      .sum_chunk (group_chunk[g])
    );
  end

  // score and probability
  abg_dot_tree dot_tree (
    .clk      (score_clk),
    .clear    (clear),
    .in_valid (group_valid[0]),
    .in_chunk (group_chunk[0]),
    .g0       (group_sum[0]),
    .g1       (group_sum[1]),
    .g2       (group_sum[2]),
    .g3       (group_sum[3]),
    .s_valid  (s_valid),
    .s        (s)
  );

  abg_prob prob (
    .clk          (score_clk),
    .clear        (clear),
    .scan_en      (scan_en),
    .bias_we      ({2{bias_we}}),
    .bias_waddr   (write_addr),
    .bias_wdata   (write_data),
    .bias_rd_en   (bias_rd_en),
    .bias_rd_addr (bias_rd_addr),
    .bias_rd_sel  (bias_rd_sel),
    .s_valid      (s_valid),
    .s            (s),
    .tag_q        (tag_q),
    .tag_k        (tag_k),
    .tag_first    (tag_first),
    .tag_last     (tag_last),
    .lse          (lse),
    .d            (d),
    .scale        (scale),
    .grp_valid    (grp_valid),
    .grp_p        (grp_p),
    .grp_d        (grp_d),
    .grp_q        (grp_q),
    .grp_j        (grp_j),
    .grp_first    (grp_first),
    .grp_last     (grp_last),
    .grp_pop      (grp_pop),
    .pq_release   (pq_release)
  );

  // gradient and dS port
  abg_grad grad (
    .clk        (grad_clk),
    .free_clk   (clk),
    .clear      (clear),
    .rst_n_sync (core_rst_n_sync),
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

  // accumulator banks and drain
  abg_reducer reducer (
    .clk       (reducer_clk),
    .clear     (clear),
    .scan_en   (scan_en),
    .red_valid (red_valid),
    .red_ds    (red_ds),
    .red_q     (red_q),
    .red_j     (red_j),
    .red_first (red_first),
    .red_last  (red_last),
    .db_valid  (db_valid),
    .db_data   (db_data),
    .db_ready  (db_ready),
    .drain_pop (drain_pop),
    .active    (reducer_active)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
