module abg_loader (
  input  logic                clk,
  input  logic                gated_clk,
  input  logic                clear,
  input  logic                rst_n_sync,
  input  logic                closed,

  input  logic                ld_valid,
  output logic                ld_ready,
  input  logic [1:0]          ld_kind,
  input  logic [127:0]        ld_data,

  input  logic [1:0]          q_full,
  input  logic [1:0]          k_full,
  input  logic                bias_full,
  output logic [1:0]          q_loaded,
  output logic [1:0]          k_loaded,
  output logic                bias_loaded,
  output logic                load_error,

  output logic [3:0][1:0]     q_we,
  output logic [3:0][1:0]     k_we,
  output logic                bias_we,
  output logic [7:0]          write_addr,
  output logic [127:0]        write_data,
  output logic                active
);

  localparam logic [1:0] KIND_Q = 2'd0;
  localparam logic [1:0] KIND_K = 2'd1;
  localparam logic [1:0] KIND_BIAS = 2'd2;

  logic         ready_q;
  logic         clear_q;
  logic         stale_q;
  logic         pin_valid;
  logic [1:0]   pin_kind;
  logic [127:0] pin_data;
  logic         hold_valid;
  logic [1:0]   hold_kind;
  logic [127:0] hold_data;
  logic         q_half;
  logic         k_half;
  logic [7:0]   q_count;
  logic [8:0]   k_count;
  logic [7:0]   bias_count;

  logic         head_valid;
  logic [1:0]   head_kind;
  logic [127:0] head_data;
  logic         head_free;
  logic         head_go;
  logic         pin_leaves;
  logic         hold_valid_next;
  logic         write_active;
  logic [3:0][1:0] q_we_next;
  logic [3:0][1:0] k_we_next;

  // ready is forced low in the cycle reset reaches the logic, and while the port is closed after a
  // reset of one domain alone
  assign ld_ready = ready_q & ~stale_q & ~closed & rst_n_sync;

  // a beat offered when an abort begins belongs to the aborted run, so ready stays low until
  // ld_valid has been low at an edge
  always_ff @(posedge clk) begin
    clear_q <= clear;
  end

  always_ff @(posedge clk) begin
    if (clear & ~clear_q) begin
      stale_q <= 1'b1;
    end else if (~ld_valid) begin
      stale_q <= 1'b0;
    end
  end

  // pin register
  always_ff @(posedge clk) begin
    if (clear) begin
      pin_valid <= 1'b0;
    end else if (ld_ready) begin
      pin_valid <= ld_valid;
    end else if (pin_leaves) begin
      pin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_ready) begin
      pin_kind <= ld_kind;
      pin_data <= ld_data;
    end
  end

  // head of the two-entry queue
  assign head_valid = hold_valid | pin_valid;
  assign head_kind = hold_valid ? hold_kind : pin_kind;
  assign head_data = hold_valid ? hold_data : pin_data;

  always_comb begin
    case (head_kind)
      KIND_Q: head_free = ~q_full[q_half];
      KIND_K: head_free = ~k_full[k_half];
      KIND_BIAS: head_free = ~bias_full;
      default: head_free = 1'b1;
    endcase
  end

  assign head_go = head_valid & head_free;

  // the pin register always empties while ready is high, because ready means the hold register
  // is free
  assign pin_leaves = pin_valid & (~hold_valid | head_go);
  assign hold_valid_next = hold_valid ? (~head_go | pin_valid) : (pin_valid & ~head_go);

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~hold_valid_next;
    end
  end

  // hold register
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pin_leaves & hold_valid_next) begin
      hold_kind <= pin_kind;
      hold_data <= pin_data;
    end
  end

  // beat counters and half pointers
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      q_half <= 1'b0;
      k_half <= 1'b0;
      q_count <= '0;
      k_count <= '0;
      bias_count <= '0;
    end else if (head_go) begin
      case (head_kind)
        KIND_Q: begin
          q_count <= q_count + 8'd1;
          if (q_count == 8'd255) begin
            q_half <= ~q_half;
          end
        end
        KIND_K: begin
          k_count <= k_count + 9'd1;
          if (k_count == 9'd511) begin
            k_half <= ~k_half;
          end
        end
        KIND_BIAS: begin
          bias_count <= bias_count + 8'd1;
          if (bias_count == 8'd0) begin
            q_half <= 1'b0;
            k_half <= 1'b0;
            q_count <= '0;
            k_count <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // beat t of a row writes groups 2 (t mod 2) and 2 (t mod 2) + 1 of the current half
  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign q_we_next[g][h] = (q_count[0] == 1'(g / 2)) & (q_half == 1'(h));
      assign k_we_next[g][h] = (k_count[0] == 1'(g / 2)) & (k_half == 1'(h));
    end
  end

  // write registers
  always_ff @(posedge gated_clk) begin
    if (clear) begin
      q_we <= '0;
      k_we <= '0;
      bias_we <= 1'b0;
      q_loaded <= '0;
      k_loaded <= '0;
      bias_loaded <= 1'b0;
      load_error <= 1'b0;
    end else begin
      q_we <= '0;
      k_we <= '0;
      bias_we <= 1'b0;
      q_loaded <= '0;
      k_loaded <= '0;
      bias_loaded <= 1'b0;
      load_error <= 1'b0;
      if (head_go) begin
        case (head_kind)
          KIND_Q: begin
            q_we <= q_we_next;
            q_loaded[q_half] <= (q_count == 8'd255);
          end
          KIND_K: begin
            k_we <= k_we_next;
            k_loaded[k_half] <= (k_count == 9'd511);
          end
          KIND_BIAS: begin
            bias_we <= 1'b1;
            bias_loaded <= (bias_count == 8'd255);
          end
          default: begin
            load_error <= 1'b1;
          end
        endcase
      end
    end
  end

  // beat (q, t) goes to word 4q + t/2; a bias beat b goes to address b
  always_ff @(posedge gated_clk) begin
    if (head_go) begin
      write_data <= head_data;
      case (head_kind)
        KIND_Q: write_addr <= {1'b0, q_count[7:3], q_count[2:1]};
        KIND_K: write_addr <= {k_count[8:3], k_count[2:1]};
        default: write_addr <= bias_count;
      endcase
    end
  end

  assign write_active = (|q_we) | (|k_we) | bias_we | load_error;
  assign active = pin_valid | hold_valid | write_active;

endmodule
