// Iteration control: half sequencing, clock enables, early stop and the output stream.
module iteration_control
  import scppm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // CODEWORD HAND-OVER
  input  logic                   cw_loaded,
  input  logic [CONFIG_BITS-1:0] cw_config,
  output logic                   cw_take,
  output logic                   load_enable,

  // DECODE COPY OF THE CONFIGURATION
  output logic [1:0]             ppm,
  output logic [1:0]             rate,
  output logic [5:0]             weight,
  output logic                   first_iteration,

  // HALF CONTROL
  output logic                   inner_start,
  input  logic                   inner_decoder_done,
  input  logic                   inner_interleaver_done,
  output logic                   outer_start,
  input  logic                   outer_decoder_done,
  input  logic                   outer_interleaver_done,

  // CLOCK ENABLES AND METRIC MEMORY
  output logic                   inner_clock_enable,
  output logic                   outer_clock_enable,
  output logic                   metric_select_outer,

  // DECISION STORE
  output logic                   store_keep,
  output logic                   store_read_back,
  input  logic                   store_busy,

  // DECISIONS
  input  logic                   decision_valid,
  output logic                   decision_ready,
  input  logic [13:0]            decision_step,
  input  logic                   decision_bit,

  // DATA OUTPUT
  output logic                   m_valid,
  input  logic                   m_ready,
  output logic [31:0]            m_data,
  output logic                   m_last,
  output logic                   m_error,

  // STATUS
  output logic                   cw_done,
  output logic                   cw_error,
  output logic                   cw_late_fail,
  output logic [4:0]             cw_iterations,
  output logic [15:0]            cw_iteration_cycles,
  output logic                   busy
);

  typedef enum logic [2:0] {
    IDLE,
    INNER_PREPARE,
    INNER_RUN,
    TO_OUTER,
    OUTER_RUN,
    TO_INNER
  } control_state_t;

  control_state_t state;
  logic [1:0]     inner_tail;           // cycles of inner clock left after its half
  logic [1:0]     outer_tail;
  logic [3:0]     final_minus_one;      // output iteration less one
  logic [4:0]     iteration;
  logic           output_iteration;
  logic           repeating;            // second decode after a pass
  logic           after_pass;           // output iteration follows a pass
  logic           reading_back;         // the store is read back after a pass
  logic           decode_again;         // 2i within ITER_MAX
  logic [1:0]     inner_done_seen;      // decoder, interleaver
  logic [1:0]     outer_done_seen;
  logic           inner_complete;
  logic           outer_complete;
  logic           crc_pass;
  logic           decisions_finished;

  assign inner_complete = (inner_done_seen[0] | inner_decoder_done) & (inner_done_seen[1] | inner_interleaver_done);
  assign outer_complete = (outer_done_seen[0] | outer_decoder_done) & (outer_done_seen[1] | outer_interleaver_done);

  // SEQUENCER
  // A unit's clock enable rises one cycle before its start pulse and falls
  // two cycles after the edge that sees its done pulses, so a turnaround
  // takes two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      inner_tail          <= '0;
      outer_tail          <= '0;
      ppm                 <= PPM16;
      rate                <= RATE_1_2;
      weight              <= '0;
      final_minus_one     <= '0;
      iteration           <= '0;
      first_iteration     <= 1'b0;
      output_iteration    <= 1'b0;
      repeating           <= 1'b0;
      after_pass          <= 1'b0;
      reading_back        <= 1'b0;
      store_keep          <= 1'b0;
      store_read_back     <= 1'b0;
      inner_done_seen     <= '0;
      outer_done_seen     <= '0;
      cw_take             <= 1'b0;
      load_enable         <= 1'b1;
      inner_start         <= 1'b0;
      outer_start         <= 1'b0;
      inner_clock_enable  <= 1'b0;
      outer_clock_enable  <= 1'b0;
      metric_select_outer <= 1'b0;
      cw_done             <= 1'b0;
      cw_error            <= 1'b0;
      cw_late_fail        <= 1'b0;
      cw_iterations       <= '0;
    end else begin
      cw_take     <= 1'b0;
      inner_start <= 1'b0;
      outer_start <= 1'b0;
      cw_done     <= 1'b0;

      // enable tails
      if (inner_tail != 2'd0) begin
        inner_tail <= inner_tail - 2'd1;
        if (inner_tail == 2'd1) begin
          inner_clock_enable <= 1'b0;
        end
      end
      if (outer_tail != 2'd0) begin
        outer_tail <= outer_tail - 2'd1;
        if (outer_tail == 2'd1) begin
          outer_clock_enable <= 1'b0;
        end
      end

      case (state)
        IDLE: begin
          if (cw_loaded) begin
            cw_take            <= 1'b1;
            load_enable        <= 1'b0;
            {weight, final_minus_one, rate, ppm} <= cw_config;
            iteration          <= 5'd1;
            first_iteration    <= 1'b1;
            output_iteration   <= (cw_config[7:4] == 4'd0);
            repeating          <= 1'b0;
            after_pass         <= 1'b0;
            reading_back       <= 1'b0;
            inner_clock_enable <= 1'b1;
            state              <= INNER_PREPARE;
          end
        end

        INNER_PREPARE: begin
          inner_start     <= 1'b1;
          inner_done_seen <= '0;
          state           <= INNER_RUN;
        end

        INNER_RUN: begin
          inner_done_seen <= inner_done_seen | {inner_interleaver_done, inner_decoder_done};
          if (inner_complete) begin
            inner_tail          <= 2'd2;
            metric_select_outer <= 1'b1;
            outer_clock_enable  <= 1'b1;
            state               <= TO_OUTER;
            // the slot memory is free once the output iteration's inner half is done
            if (output_iteration) begin
              load_enable <= 1'b1;
            end
          end
        end

        TO_OUTER: begin
          outer_start     <= 1'b1;
          outer_done_seen <= '0;
          // A half keeps its decisions where a pass in it would be read back.
          store_keep      <= !output_iteration && !repeating && !decode_again && (rate != RATE_2_3);
          store_read_back <= reading_back;
          state           <= OUTER_RUN;
        end

        OUTER_RUN: begin
          outer_done_seen <= outer_done_seen | {outer_interleaver_done, outer_decoder_done};
          if (outer_complete && decisions_finished && !store_busy) begin
            outer_tail          <= 2'd2;
            metric_select_outer <= 1'b0;
            store_keep          <= 1'b0;
            store_read_back     <= 1'b0;
            if (output_iteration) begin
              cw_done       <= 1'b1;
              cw_error      <= ~crc_pass;
              cw_late_fail  <= (repeating | after_pass | reading_back) & ~crc_pass;
              cw_iterations <= iteration;
              state         <= IDLE;
            end else if (crc_pass && !repeating && decode_again) begin
              // No memory keeps an iteration's decisions, so the codeword is decoded
              // again from its first iteration and the passing one is the output.
              repeating          <= 1'b1;
              final_minus_one    <= iteration[3:0] - 4'd1;
              output_iteration   <= (iteration == 5'd1);
              iteration          <= 5'd1;
              first_iteration    <= 1'b1;
              inner_clock_enable <= 1'b1;
              state              <= TO_INNER;
            end else if (crc_pass && !repeating && store_keep) begin
              // The store holds this iteration's decisions, so an outer half run
              // again sends them. The slot memory is free from here on.
              reading_back        <= 1'b1;
              output_iteration    <= 1'b1;
              load_enable         <= 1'b1;
              outer_tail          <= 2'd0;
              metric_select_outer <= 1'b1;
              state               <= TO_OUTER;
            end else if (crc_pass && !repeating) begin
              // rate 2/3 has no store and no time for a second decode, so the next
              // iteration is the output
              after_pass         <= 1'b1;
              output_iteration   <= 1'b1;
              iteration          <= iteration + 5'd1;
              first_iteration    <= 1'b0;
              inner_clock_enable <= 1'b1;
              state              <= TO_INNER;
            end else begin
              output_iteration   <= (iteration[3:0] == final_minus_one);
              iteration          <= iteration + 5'd1;
              first_iteration    <= 1'b0;
              inner_clock_enable <= 1'b1;
              state              <= TO_INNER;
            end
          end
        end

        TO_INNER: begin
          inner_start     <= 1'b1;
          inner_done_seen <= '0;
          state           <= INNER_RUN;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ITER_MAX is final_minus_one + 1 until a second decode starts
  assign decode_again = ({iteration, 1'b0} <= {1'b0, final_minus_one} + 6'd1);

  assign busy = (state != IDLE);

  // ITERATION CYCLES
  // Cycles from one inner start to the next, the largest within the codeword, the
  // iterations of a second decode included.
  logic [15:0] cycle_count;
  logic [15:0] cycle_largest;
  logic        cycle_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count   <= '0;
      cycle_largest <= '0;
      cycle_started <= 1'b0;
    end else begin
      if (cw_take) begin
        cycle_largest <= '0;
        cycle_started <= 1'b0;
      end else if (inner_start) begin
        cycle_started <= 1'b1;
        if (cycle_started && cycle_count > cycle_largest) begin
          cycle_largest <= cycle_count;
        end
      end
      if (inner_start) begin
        cycle_count <= 16'd1;
      end else if (cycle_count != 16'hFFFF) begin
        cycle_count <= cycle_count + 16'd1;
      end
    end
  end

  assign cw_iteration_cycles = cycle_largest;

  // DECISIONS AND OUTPUT
  iteration_decisions u_decisions (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (outer_start),
    .rate             (rate),
    .output_iteration (output_iteration),
    .decision_valid   (decision_valid),
    .decision_ready   (decision_ready),
    .decision_step    (decision_step),
    .decision_bit     (decision_bit),
    .m_valid          (m_valid),
    .m_ready          (m_ready),
    .m_data           (m_data),
    .m_last           (m_last),
    .m_error          (m_error),
    .crc_pass         (crc_pass),
    .finished         (decisions_finished)
  );

endmodule
