// Four-state sliding-window BCJR decoder of the outer convolutional code.
module outer_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  input  logic [1:0]  rate,
  input  logic        first_iteration,

  // PRIOR STREAMS
  input  logic        fwd_prior_valid,
  output logic        fwd_prior_ready,
  input  logic [14:0] fwd_prior,
  input  logic        bwd_prior_valid,
  output logic        bwd_prior_ready,
  input  logic [16:0] bwd_prior,        // placed step in bit 16, its stored decision in bit 15

  // EXTRINSICS AND DECISIONS
  output logic        ext_valid,
  input  logic        ext_ready,
  output logic [15:0] ext_data,         // decision of the step in bit 15
  output logic        decision_valid,
  input  logic        decision_ready,
  output logic [13:0] decision_step,
  output logic        decision_bit,
  output logic        decision_placed,
  output logic        decision_stored,

  // METRIC MEMORY
  output logic        metric_we,
  output logic [7:0]  metric_waddr,
  output logic [31:0] metric_wdata,
  output logic        metric_re,
  output logic [7:0]  metric_raddr,
  input  logic [31:0] metric_rdata,

  // EDGE METRICS
  output logic        edge_rd_request,
  output logic [6:0]  edge_rd_index,
  input  logic        edge_rd_done,
  input  logic [31:0] edge_rd_data,
  output logic        edge_wr_request,
  output logic [6:0]  edge_wr_index,
  output logic [31:0] edge_wr_data,
  input  logic        edge_wr_done
);

  import scppm_pkg::*;

  localparam int ALPHA_DEPTH = 6;
  localparam int OUTPUT_DEPTH = 8;

  // HALF STATE
  logic        active;
  logic        first_half;           // first iteration, edges start at zero
  logic [13:0] last_step;            // T - 1
  logic [6:0]  last_window;          // W - 1
  logic [6:0]  last_window_top;      // position of step T - 1 in its window

  // FORWARD INPUT AND BRANCH STAGE
  logic        forward_input_empty;
  logic        forward_input_full;
  logic [14:0] forward_input_head;
  logic        forward_input_pop;
  logic        forward_branch_valid;
  logic [9:0]  forward_gamma_10;
  logic [9:0]  forward_gamma_01;
  logic [9:0]  forward_gamma_11;
  logic [9:0]  forward_gamma_11_negated;
  logic [9:0]  forward_gamma_difference;           // gamma_01 - gamma_10
  logic [9:0]  forward_gamma_difference_negated;

  // FORWARD RECURSION
  logic [9:0]  alpha [4];
  logic [9:0]  alpha_next [4];
  logic [13:0] forward_step;
  logic        forward_finished;
  logic        forward_issue;
  logic        forward_window_free;
  logic        metric_write_window_end;
  logic [6:0]  windows_written;

  // ALPHA READER
  logic [6:0]  reader_window;
  logic [6:0]  reader_position;
  logic        reader_finished;
  logic        reader_issue;
  logic [2:0]  alpha_reserved;
  logic        alpha_arrive_1;
  logic        alpha_arrive_2;
  logic        alpha_fifo_empty;
  logic [29:0] alpha_fifo_head;

  // BACKWARD INPUT AND BRANCH STAGE
  logic        backward_input_empty;
  logic        backward_input_full;
  logic [16:0] backward_input_head;
  logic        backward_input_pop;
  logic        backward_branch_valid;
  logic [14:0] backward_prior;
  logic [1:0]  backward_tag;
  logic [9:0]  backward_gamma_10;
  logic [9:0]  backward_gamma_01;
  logic [9:0]  backward_gamma_11;
  logic [9:0]  backward_gamma_11_negated;
  logic [9:0]  backward_gamma_difference;
  logic [9:0]  backward_gamma_difference_negated;

  // BACKWARD RECURSION
  logic [9:0]  beta [4];
  logic [9:0]  beta_next [4];
  logic        beta_ready;
  logic [6:0]  backward_window;
  logic [6:0]  backward_position;
  logic        backward_finished;
  logic        backward_issue;
  logic        backward_bottom;
  logic        backward_last_window;

  // WINDOW START METRICS
  logic [6:0]  start_window;
  logic        start_valid;
  logic [9:0]  start_metric [4];
  logic        start_take;

  // EDGE WRITE
  logic        edge_capture_valid;
  logic [9:0]  edge_beta [4];
  logic [6:0]  edge_window;
  logic        edge_write_busy;

  // OUTPUT
  logic        result_valid;
  logic [14:0] result_ext;
  logic        result_decision;
  logic [13:0] result_step;
  logic [1:0]  result_tag;
  logic [3:0]  output_reserved;
  logic        output_empty;
  logic [31:0] output_head;
  logic        output_pop;
  logic        ext_taken;
  logic        decision_taken;
  logic        ext_transfer;
  logic        decision_transfer;

  // BRANCH METRICS OF ONE STEP
  function automatic logic [9:0] widen(input logic [7:0] value);
    return {{2{value[7]}}, value};
  endfunction

  function automatic logic [7:0] prior_value(input logic [4:0] value);
    return {{3{value[4]}}, value};
  endfunction

  // HALF CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      first_half <= 1'b0;
      last_step <= 14'd0;
      last_window <= 7'd0;
      last_window_top <= 7'd0;
    end else if (start) begin
      active <= 1'b1;
      first_half <= first_iteration;
      case (rate)
        RATE_1_3: begin
          last_step <= 14'd5039;
          last_window <= 7'd39;
          last_window_top <= 7'd47;
        end
        RATE_2_3: begin
          last_step <= 14'd10079;
          last_window <= 7'd78;
          last_window_top <= 7'd95;
        end
        default: begin
          last_step <= 14'd7559;
          last_window <= 7'd59;
          last_window_top <= 7'd7;
        end
      endcase
    end else if (done) begin
      active <= 1'b0;
    end
  end

  assign done = active && forward_finished && backward_finished && (output_reserved == 4'd0) && !edge_write_busy;

  // FORWARD INPUT
  register_fifo #(.WIDTH(15), .DEPTH(2)) u_forward_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .push      (fwd_prior_valid && fwd_prior_ready),
    .push_data (fwd_prior),
    .pop       (forward_input_pop),
    .head      (forward_input_head),
    .empty     (forward_input_empty),
    .full      (forward_input_full)
  );

  assign fwd_prior_ready = active && !forward_input_full;
  assign forward_input_pop = !forward_input_empty && (!forward_branch_valid || forward_issue);

  // FORWARD BRANCH STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_branch_valid <= 1'b0;
    end else if (start) begin
      forward_branch_valid <= 1'b0;
    end else if (forward_input_pop) begin
      forward_branch_valid <= 1'b1;
    end else if (forward_issue) begin
      forward_branch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_input_pop) begin
      forward_gamma_10 <= widen(prior_value(forward_input_head[4:0]));
      forward_gamma_01 <= widen(prior_value(forward_input_head[9:5]) + prior_value(forward_input_head[14:10]));
      forward_gamma_11 <= widen(prior_value(forward_input_head[4:0]) + prior_value(forward_input_head[9:5])
                                + prior_value(forward_input_head[14:10]));
      forward_gamma_11_negated <= widen(8'd0 - prior_value(forward_input_head[4:0]) - prior_value(forward_input_head[9:5])
                                        - prior_value(forward_input_head[14:10]));
      forward_gamma_difference <= widen(prior_value(forward_input_head[9:5]) + prior_value(forward_input_head[14:10])
                                        - prior_value(forward_input_head[4:0]));
      forward_gamma_difference_negated <= widen(prior_value(forward_input_head[4:0]) - prior_value(forward_input_head[9:5])
                                                - prior_value(forward_input_head[14:10]));
    end
  end

  // FORWARD RECURSION
  outer_acs u_alpha_0 (
    .metric_a          (alpha[0]),
    .branch_a          (10'd0),
    .metric_b          (alpha[1]),
    .branch_b          (forward_gamma_11),
    .branch_difference (forward_gamma_11_negated),
    .result            (alpha_next[0])
  );

  outer_acs u_alpha_1 (
    .metric_a          (alpha[2]),
    .branch_a          (forward_gamma_01),
    .metric_b          (alpha[3]),
    .branch_b          (forward_gamma_10),
    .branch_difference (forward_gamma_difference),
    .result            (alpha_next[1])
  );

  outer_acs u_alpha_2 (
    .metric_a          (alpha[0]),
    .branch_a          (forward_gamma_11),
    .metric_b          (alpha[1]),
    .branch_b          (10'd0),
    .branch_difference (forward_gamma_11),
    .result            (alpha_next[2])
  );

  outer_acs u_alpha_3 (
    .metric_a          (alpha[2]),
    .branch_a          (forward_gamma_10),
    .metric_b          (alpha[3]),
    .branch_b          (forward_gamma_01),
    .branch_difference (forward_gamma_difference_negated),
    .result            (alpha_next[3])
  );

  // The forward recursion may enter a metric memory half only after the
  // alpha reader has issued every read of the window that used it before.
  assign forward_window_free = (forward_step[13:7] - reader_window) < 7'd2;
  assign forward_issue = active && forward_branch_valid && !forward_finished && forward_window_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_step <= 14'd0;
      forward_finished <= 1'b0;
    end else if (start) begin
      forward_step <= 14'd0;
      forward_finished <= 1'b0;
    end else if (forward_issue) begin
      forward_step <= forward_step + 14'd1;
      if (forward_step == last_step) begin
        forward_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      alpha[0] <= 10'd0;
      alpha[1] <= METRIC_FAR;
      alpha[2] <= METRIC_FAR;
      alpha[3] <= METRIC_FAR;
    end else if (forward_issue) begin
      alpha[0] <= alpha_next[0];
      alpha[1] <= alpha_next[1];
      alpha[2] <= alpha_next[2];
      alpha[3] <= alpha_next[3];
    end
  end

  // METRIC MEMORY WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_we <= 1'b0;
      metric_write_window_end <= 1'b0;
      windows_written <= 7'd0;
    end else if (start) begin
      metric_we <= 1'b0;
      metric_write_window_end <= 1'b0;
      windows_written <= 7'd0;
    end else begin
      metric_we <= forward_issue;
      metric_write_window_end <= forward_issue && ((forward_step[6:0] == 7'd127) || (forward_step == last_step));
      if (metric_we && metric_write_window_end) begin
        windows_written <= windows_written + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_issue) begin
      metric_waddr <= {forward_step[7], forward_step[6:0]};
      metric_wdata <= {2'b00, alpha[3] - alpha[0], alpha[2] - alpha[0], alpha[1] - alpha[0]};
    end
  end

  // ALPHA READER
  // A window is read from its top step down once the forward recursion has
  // written all of it. Reads are issued only while the queue has room.
  assign reader_issue = active && !reader_finished && (reader_window < windows_written)
                        && (alpha_reserved < 3'(ALPHA_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_window <= 7'd0;
      reader_position <= 7'd127;
      reader_finished <= 1'b0;
      metric_re <= 1'b0;
      alpha_arrive_1 <= 1'b0;
      alpha_arrive_2 <= 1'b0;
      alpha_reserved <= 3'd0;
    end else if (start) begin
      reader_window <= 7'd0;
      reader_position <= 7'd127;
      reader_finished <= 1'b0;
      metric_re <= 1'b0;
      alpha_arrive_1 <= 1'b0;
      alpha_arrive_2 <= 1'b0;
      alpha_reserved <= 3'd0;
    end else begin
      metric_re <= reader_issue;
      alpha_arrive_1 <= metric_re;
      alpha_arrive_2 <= alpha_arrive_1;
      if (reader_issue && !backward_issue) begin
        alpha_reserved <= alpha_reserved + 3'd1;
      end else if (backward_issue && !reader_issue) begin
        alpha_reserved <= alpha_reserved - 3'd1;
      end
      if (reader_issue) begin
        if (reader_position == 7'd0) begin
          reader_window <= reader_window + 7'd1;
          if (reader_window == last_window) begin
            reader_finished <= 1'b1;
          end
          if (reader_window + 7'd1 == last_window) begin
            reader_position <= last_window_top;
          end else begin
            reader_position <= 7'd127;
          end
        end else begin
          reader_position <= reader_position - 7'd1;
        end
      end
    end
  end

  // The first window is never the last, so the reset position 127 is right.
  always_ff @(posedge clk) begin
    if (reader_issue) begin
      metric_raddr <= {reader_window[0], reader_position};
    end
  end

  register_fifo #(.WIDTH(30), .DEPTH(ALPHA_DEPTH)) u_alpha_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .push      (alpha_arrive_2),
    .push_data (metric_rdata[29:0]),
    .pop       (backward_issue),
    .head      (alpha_fifo_head),
    .empty     (alpha_fifo_empty),
    .full      ()
  );

  // BACKWARD INPUT
  register_fifo #(.WIDTH(17), .DEPTH(2)) u_backward_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .push      (bwd_prior_valid && bwd_prior_ready),
    .push_data (bwd_prior),
    .pop       (backward_input_pop),
    .head      (backward_input_head),
    .empty     (backward_input_empty),
    .full      (backward_input_full)
  );

  assign bwd_prior_ready = active && !backward_input_full;
  assign backward_input_pop = !backward_input_empty && (!backward_branch_valid || backward_issue);

  // BACKWARD BRANCH STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_branch_valid <= 1'b0;
    end else if (start) begin
      backward_branch_valid <= 1'b0;
    end else if (backward_input_pop) begin
      backward_branch_valid <= 1'b1;
    end else if (backward_issue) begin
      backward_branch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (backward_input_pop) begin
      backward_prior <= backward_input_head[14:0];
      backward_tag <= backward_input_head[16:15];
      backward_gamma_10 <= widen(prior_value(backward_input_head[4:0]));
      backward_gamma_01 <= widen(prior_value(backward_input_head[9:5]) + prior_value(backward_input_head[14:10]));
      backward_gamma_11 <= widen(prior_value(backward_input_head[4:0]) + prior_value(backward_input_head[9:5])
                                 + prior_value(backward_input_head[14:10]));
      backward_gamma_11_negated <= widen(8'd0 - prior_value(backward_input_head[4:0]) - prior_value(backward_input_head[9:5])
                                         - prior_value(backward_input_head[14:10]));
      backward_gamma_difference <= widen(prior_value(backward_input_head[9:5]) + prior_value(backward_input_head[14:10])
                                         - prior_value(backward_input_head[4:0]));
      backward_gamma_difference_negated <= widen(prior_value(backward_input_head[4:0]) - prior_value(backward_input_head[9:5])
                                                 - prior_value(backward_input_head[14:10]));
    end
  end

  // BACKWARD RECURSION
  outer_acs u_beta_0 (
    .metric_a          (beta[0]),
    .branch_a          (10'd0),
    .metric_b          (beta[2]),
    .branch_b          (backward_gamma_11),
    .branch_difference (backward_gamma_11_negated),
    .result            (beta_next[0])
  );

  outer_acs u_beta_1 (
    .metric_a          (beta[0]),
    .branch_a          (backward_gamma_11),
    .metric_b          (beta[2]),
    .branch_b          (10'd0),
    .branch_difference (backward_gamma_11),
    .result            (beta_next[1])
  );

  outer_acs u_beta_2 (
    .metric_a          (beta[1]),
    .branch_a          (backward_gamma_01),
    .metric_b          (beta[3]),
    .branch_b          (backward_gamma_10),
    .branch_difference (backward_gamma_difference),
    .result            (beta_next[2])
  );

  outer_acs u_beta_3 (
    .metric_a          (beta[1]),
    .branch_a          (backward_gamma_10),
    .metric_b          (beta[3]),
    .branch_b          (backward_gamma_01),
    .branch_difference (backward_gamma_difference_negated),
    .result            (beta_next[3])
  );

  assign backward_bottom = (backward_position == 7'd0);
  assign backward_last_window = (backward_window == last_window);

  // A step leaves the recursion only when the output queue has room for it,
  // and a window's lower edge only when the previous edge word has gone.
  assign backward_issue = active && beta_ready && backward_branch_valid && !alpha_fifo_empty
                          && (output_reserved < 4'(OUTPUT_DEPTH))
                          && !(backward_bottom && edge_write_busy);

  assign start_take = start_valid && ((backward_issue && backward_bottom && !backward_last_window)
                                      || (!beta_ready && !backward_finished));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beta_ready <= 1'b0;
      backward_window <= 7'd0;
      backward_position <= 7'd127;
      backward_finished <= 1'b0;
    end else if (start) begin
      beta_ready <= 1'b0;
      backward_window <= 7'd0;
      backward_position <= 7'd127;
      backward_finished <= 1'b0;
    end else begin
      if (backward_issue && backward_bottom) begin
        beta_ready <= start_take;
        backward_window <= backward_window + 7'd1;
        if (backward_last_window) begin
          backward_finished <= 1'b1;
        end
        if (backward_window + 7'd1 == last_window) begin
          backward_position <= last_window_top;
        end else begin
          backward_position <= 7'd127;
        end
      end else if (backward_issue) begin
        backward_position <= backward_position - 7'd1;
      end else if (start_take) begin
        beta_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      beta[0] <= start_metric[0];
      beta[1] <= start_metric[1];
      beta[2] <= start_metric[2];
      beta[3] <= start_metric[3];
    end else if (backward_issue) begin
      beta[0] <= beta_next[0];
      beta[1] <= beta_next[1];
      beta[2] <= beta_next[2];
      beta[3] <= beta_next[3];
    end
  end

  // WINDOW START METRICS
  // The start of window w is edge w + 1 of the previous iteration, zero in the
  // first iteration, and the terminated state for the last window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_window <= 7'd0;
      start_valid <= 1'b0;
      edge_rd_request <= 1'b0;
    end else if (start) begin
      start_window <= 7'd0;
      start_valid <= 1'b0;
      edge_rd_request <= 1'b0;
    end else if (start_take) begin
      start_window <= start_window + 7'd1;
      start_valid <= 1'b0;
    end else if (active && !start_valid && (start_window <= last_window)) begin
      if (start_window == last_window || first_half) begin
        start_valid <= 1'b1;
      end else if (edge_rd_request && edge_rd_done) begin
        edge_rd_request <= 1'b0;
        start_valid <= 1'b1;
      end else begin
        edge_rd_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && !start_valid) begin
      if (start_window == last_window) begin
        start_metric[0] <= 10'd0;
        start_metric[1] <= METRIC_FAR;
        start_metric[2] <= METRIC_FAR;
        start_metric[3] <= METRIC_FAR;
      end else if (first_half) begin
        start_metric[0] <= 10'd0;
        start_metric[1] <= 10'd0;
        start_metric[2] <= 10'd0;
        start_metric[3] <= 10'd0;
      end else begin
        start_metric[0] <= 10'd0;
        start_metric[1] <= edge_rd_data[9:0];
        start_metric[2] <= edge_rd_data[19:10];
        start_metric[3] <= edge_rd_data[29:20];
      end
    end
  end

  assign edge_rd_index = 7'(OUTER_EDGE_INDEX) + 7'd1 + start_window;

  always_ff @(posedge clk) begin
    if (rst_n && edge_rd_request && edge_rd_done) begin
      assert (edge_rd_data[31:30] == 2'b00)
        else $error("outer_decoder: edge word %0d has bits 31 and 30 set", edge_rd_index);
    end
    if (rst_n && alpha_arrive_2) begin
      assert (metric_rdata[31:30] == 2'b00)
        else $error("outer_decoder: metric word has bits 31 and 30 set");
    end
  end

  // EDGE WRITE
  assign edge_write_busy = edge_capture_valid || edge_wr_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_capture_valid <= 1'b0;
      edge_wr_request <= 1'b0;
    end else if (start) begin
      edge_capture_valid <= 1'b0;
      edge_wr_request <= 1'b0;
    end else if (backward_issue && backward_bottom) begin
      edge_capture_valid <= 1'b1;
    end else if (edge_capture_valid) begin
      edge_capture_valid <= 1'b0;
      edge_wr_request <= 1'b1;
    end else if (edge_wr_done) begin
      edge_wr_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (backward_issue && backward_bottom) begin
      edge_beta[0] <= beta_next[0];
      edge_beta[1] <= beta_next[1];
      edge_beta[2] <= beta_next[2];
      edge_beta[3] <= beta_next[3];
      edge_window <= backward_window;
    end
    if (edge_capture_valid) begin
      edge_wr_data <= {2'b00, edge_beta[3] - edge_beta[0], edge_beta[2] - edge_beta[0], edge_beta[1] - edge_beta[0]};
      edge_wr_index <= 7'(OUTER_EDGE_INDEX) + edge_window;
    end
  end

  // EXTRINSICS AND DECISIONS
  outer_extrinsic u_extrinsic (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (start),
    .rate             (rate),
    .in_valid         (backward_issue),
    .alpha_difference (alpha_fifo_head),
    .beta             ({beta[3], beta[2], beta[1], beta[0]}),
    .gamma_10         (backward_gamma_10),
    .gamma_01         (backward_gamma_01),
    .gamma_11         (backward_gamma_11),
    .prior            (backward_prior),
    .step             ({backward_window, backward_position}),
    .tag              (backward_tag),
    .out_valid        (result_valid),
    .out_ext          (result_ext),
    .out_decision     (result_decision),
    .out_step         (result_step),
    .out_tag          (result_tag)
  );

  // OUTPUT QUEUE
  // Both streams carry the same step. The entry leaves once both are taken.
  register_fifo #(.WIDTH(32), .DEPTH(OUTPUT_DEPTH)) u_output_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start),
    .push      (result_valid),
    .push_data ({result_tag, result_step, result_decision, result_ext}),
    .pop       (output_pop),
    .head      (output_head),
    .empty     (output_empty),
    .full      ()
  );

  assign ext_valid = !output_empty && !ext_taken;
  assign ext_data = output_head[15:0];
  assign decision_valid = !output_empty && !decision_taken;
  assign decision_bit = output_head[15];
  assign decision_step = output_head[29:16];
  assign decision_stored = output_head[30];
  assign decision_placed = output_head[31];

  assign ext_transfer = ext_valid && ext_ready;
  assign decision_transfer = decision_valid && decision_ready;
  assign output_pop = !output_empty && (ext_taken || ext_transfer) && (decision_taken || decision_transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_taken <= 1'b0;
      decision_taken <= 1'b0;
      output_reserved <= 4'd0;
    end else if (start) begin
      ext_taken <= 1'b0;
      decision_taken <= 1'b0;
      output_reserved <= 4'd0;
    end else begin
      if (output_pop) begin
        ext_taken <= 1'b0;
        decision_taken <= 1'b0;
      end else begin
        ext_taken <= ext_taken || ext_transfer;
        decision_taken <= decision_taken || decision_transfer;
      end
      if (backward_issue && !output_pop) begin
        output_reserved <= output_reserved + 4'd1;
      end else if (output_pop && !backward_issue) begin
        output_reserved <= output_reserved - 4'd1;
      end
    end
  end

endmodule
