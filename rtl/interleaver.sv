// Extrinsic memory with its permutation address generators, bank crossbar and read-merge-write path.
module interleaver (
  input  logic             clk,
  input  logic             inner_clk,        // clk_inner: runs through inner halves
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             inner_start,
  input  logic             outer_start,
  output logic             inner_done,
  output logic             outer_done,
  input  logic [1:0]       ppm,
  input  logic [1:0]       rate,
  input  logic             first_iteration,

  // INNER STREAMS
  output logic             inner_fwd_valid,
  input  logic             inner_fwd_ready,
  output logic [19:0]      inner_fwd_prior,
  output logic             inner_bwd_valid,
  input  logic             inner_bwd_ready,
  output logic [19:0]      inner_bwd_prior,
  input  logic             inner_ext_valid,
  output logic             inner_ext_ready,
  input  logic [19:0]      inner_ext,

  // OUTER STREAMS
  output logic             outer_fwd_valid,
  input  logic             outer_fwd_ready,
  output logic [14:0]      outer_fwd_prior,
  output logic             outer_bwd_valid,
  input  logic             outer_bwd_ready,
  output logic [16:0]      outer_bwd_prior,  // placed step in bit 16, its stored decision in bit 15
  input  logic             outer_ext_valid,
  output logic             outer_ext_ready,
  input  logic [15:0]      outer_ext,        // decision of the step in bit 15

  // EXTRINSIC MEMORY PORTS
  output logic [4:0]       ext_cs0,
  output logic [4:0]       ext_we0,
  output logic [4:0][8:0]  ext_addr0,
  output logic [4:0][31:0] ext_wdata0,
  input  logic [4:0][31:0] ext_rdata0,
  output logic [4:0]       ext_cs1,
  output logic [4:0][8:0]  ext_addr1,
  input  logic [4:0][31:0] ext_rdata1
);

  import scppm_pkg::*;

  localparam int TABLE_DEPTH = 6;
  localparam int STREAM_DEPTH = 7;

  // HALF STATE
  logic             inner_active;
  logic             outer_active;
  logic [2:0]       symbol_bits;
  logic [2:0]       start_symbol_bits;
  logic [2:0]       half_symbol_bits;
  logic             zero_fill;
  logic [13:0]      last_step;
  logic [6:0]       last_window;
  logic [6:0]       last_window_top;

  // INNER HALF
  logic [4:0]       inner_forward_request;
  logic [4:0][8:0]  inner_forward_address;
  logic [4:0]       inner_backward_request;
  logic [4:0][8:0]  inner_backward_address;
  logic             inner_write_request;
  logic [8:0]       inner_write_group;
  logic [4:0][29:0] inner_write_data;
  logic             inner_write_last;
  logic             inner_last_written;

  // WINDOW TOP RECORDS
  logic             record_push;
  logic [40:0]      record_push_state;
  logic             record_full;
  logic             record_empty;
  logic [40:0]      record_head;
  logic             record_pop;

  // OUTER FORWARD READS
  logic             forward_step_valid;
  logic [2:0]       forward_present;
  logic [2:0][2:0]  forward_bank;
  logic [2:0][2:0]  forward_slot;
  logic [2:0][8:0]  forward_address;
  logic             forward_hold;
  logic             forward_issue;
  logic [3:0]       forward_reserved;
  logic [4:0]       forward_read;
  logic [4:0][8:0]  forward_read_address;
  logic [2:0]       forward_arrive_present [3];
  logic [2:0][2:0]  forward_arrive_bank [3];
  logic [2:0][2:0]  forward_arrive_slot [3];
  logic [14:0]      forward_values;
  logic             forward_queue_empty;
  logic             forward_pop;

  // OUTER BACKWARD READS
  logic             backward_step_valid;
  logic [2:0]       backward_present;
  logic [2:0][2:0]  backward_bank;
  logic [2:0][2:0]  backward_slot;
  logic [2:0][8:0]  backward_address;
  logic             backward_blocked;
  logic             backward_issue;
  logic [3:0]       backward_reserved;
  logic [4:0]       backward_read;
  logic [4:0][8:0]  backward_read_address;
  logic [4:0][2:0]  backward_read_slot;
  logic [2:0]       backward_arrive_present [3];
  logic [2:0][2:0]  backward_arrive_bank [3];
  logic [2:0][2:0]  backward_arrive_slot [3];
  logic [4:0]       backward_arrive_read;
  logic [14:0]      backward_values;
  logic             backward_placed;
  logic             backward_stored;
  logic             backward_queue_empty;
  logic             backward_pop;

  // OUTER EXTRINSIC WRITES
  logic             ext_active;
  logic             ext_intake;
  logic [2:0]       ext_present;
  logic [2:0][2:0]  ext_bank;
  logic             ext_last;
  logic [4:0]       outer_write;
  logic [4:0][4:0]  outer_write_value;
  logic             outer_last_written;

  // MERGE TABLES
  logic [4:0]       table_full;
  logic [4:0]       table_head_ready;
  logic [4:0][8:0]  table_head_address;
  logic [4:0][2:0]  table_head_slot;
  logic [4:0][31:0] table_merged_word;

  // ENTRY OF A WORD
  function automatic logic [4:0] word_entry(input logic [29:0] word_value, input logic [2:0] slot_index);
    case (slot_index)
      3'd0: return word_value[4:0];
      3'd1: return word_value[9:5];
      3'd2: return word_value[14:10];
      3'd3: return word_value[19:15];
      3'd4: return word_value[24:20];
      3'd5: return word_value[29:25];
      default: return 5'd0;
    endcase
  endfunction

  // HALF CONTROL
  always_comb begin
    case (ppm)
      PPM4: start_symbol_bits = 3'd2;
      PPM8: start_symbol_bits = 3'd3;
      default: start_symbol_bits = 3'd4;
    endcase
  end

  // The position counters start with the new symbol size.
  assign half_symbol_bits = inner_start ? start_symbol_bits : symbol_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_active <= 1'b0;
      outer_active <= 1'b0;
      symbol_bits <= 3'd4;
      zero_fill <= 1'b0;
      last_step <= 14'd0;
      last_window <= 7'd0;
      last_window_top <= 7'd0;
    end else begin
      if (inner_start) begin
        inner_active <= 1'b1;
        zero_fill <= first_iteration;
        symbol_bits <= start_symbol_bits;
      end else if (inner_done) begin
        inner_active <= 1'b0;
      end
      if (outer_start) begin
        outer_active <= 1'b1;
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
      end else if (outer_done) begin
        outer_active <= 1'b0;
      end
    end
  end

  // INNER PRIOR STREAMS
  // Port 1 serves the forward stream. Port 0 serves the group writes ahead of
  // the backward stream. The readers and the writer run on the inner decoder's
  // gated clock, which passes every edge from inner_start to inner_done.
  interleaver_inner_reader #(.DESCENDING(1'b0)) u_inner_forward (
    .clk          (inner_clk),
    .rst_n        (rst_n),
    .start        (inner_start),
    .symbol_bits  (half_symbol_bits),
    .zero_fill    (zero_fill),
    .grant        (1'b1),
    .read_request (inner_forward_request),
    .read_address (inner_forward_address),
    .read_data    (ext_rdata1),
    .out_valid    (inner_fwd_valid),
    .out_ready    (inner_fwd_ready),
    .out_prior    (inner_fwd_prior)
  );

  interleaver_inner_reader #(.DESCENDING(1'b1)) u_inner_backward (
    .clk          (inner_clk),
    .rst_n        (rst_n),
    .start        (inner_start),
    .symbol_bits  (half_symbol_bits),
    .zero_fill    (zero_fill),
    .grant        (!inner_write_request),
    .read_request (inner_backward_request),
    .read_address (inner_backward_address),
    .read_data    (ext_rdata0),
    .out_valid    (inner_bwd_valid),
    .out_ready    (inner_bwd_ready),
    .out_prior    (inner_bwd_prior)
  );

  // INNER EXTRINSIC WRITES
  interleaver_inner_writer u_inner_writer (
    .clk           (inner_clk),
    .rst_n         (rst_n),
    .start         (inner_start),
    .symbol_bits   (half_symbol_bits),
    .ext_valid     (inner_ext_valid),
    .ext_ready     (inner_ext_ready),
    .ext_data      (inner_ext),
    .write_request (inner_write_request),
    .write_group   (inner_write_group),
    .write_data    (inner_write_data),
    .write_last    (inner_write_last)
  );

  // WINDOW TOP RECORDS
  register_fifo #(.WIDTH(41), .DEPTH(2)) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (outer_start),
    .push      (record_push),
    .push_data (record_push_state),
    .pop       (record_pop),
    .head      (record_head),
    .empty     (record_empty),
    .full      (record_full)
  );

  // OUTER FORWARD READS
  interleaver_qpp_forward u_forward_qpp (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (outer_start),
    .rate         (rate),
    .last_step    (last_step),
    .record_push  (record_push),
    .record_state (record_push_state),
    .record_full  (record_full),
    .step_valid   (forward_step_valid),
    .step_take    (forward_issue),
    .step_present (forward_present),
    .step_bank    (forward_bank),
    .step_slot    (forward_slot),
    .step_address (forward_address)
  );

  // A forward read of the word that port 0 writes in the same cycle waits.
  always_comb begin
    forward_hold = 1'b0;
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < 5; b++) begin
        if (forward_present[i] && forward_bank[i] == 3'(b) && outer_write[b]
            && (table_head_address[b] == forward_address[i])) begin
          forward_hold = 1'b1;
        end
      end
    end
  end

  assign forward_issue = outer_active && forward_step_valid && !forward_hold
                         && (forward_reserved < 4'(STREAM_DEPTH));

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      forward_read[b] = 1'b0;
      forward_read_address[b] = forward_address[0];
      for (int i = 0; i < 3; i++) begin
        if (forward_present[i] && forward_bank[i] == 3'(b)) begin
          forward_read[b] = forward_issue;
          forward_read_address[b] = forward_address[i];
        end
      end
    end
  end

  // Read data are in the capture registers three cycles after the decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_arrive_present[0] <= 3'd0;
      forward_arrive_present[1] <= 3'd0;
      forward_arrive_present[2] <= 3'd0;
      forward_reserved <= 4'd0;
    end else if (outer_start) begin
      forward_arrive_present[0] <= 3'd0;
      forward_arrive_present[1] <= 3'd0;
      forward_arrive_present[2] <= 3'd0;
      forward_reserved <= 4'd0;
    end else begin
      forward_arrive_present[0] <= forward_issue ? forward_present : 3'd0;
      forward_arrive_present[1] <= forward_arrive_present[0];
      forward_arrive_present[2] <= forward_arrive_present[1];
      if (forward_issue && !forward_pop) begin
        forward_reserved <= forward_reserved + 4'd1;
      end else if (forward_pop && !forward_issue) begin
        forward_reserved <= forward_reserved - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    forward_arrive_bank[0] <= forward_bank;
    forward_arrive_slot[0] <= forward_slot;
    forward_arrive_bank[1] <= forward_arrive_bank[0];
    forward_arrive_slot[1] <= forward_arrive_slot[0];
    forward_arrive_bank[2] <= forward_arrive_bank[1];
    forward_arrive_slot[2] <= forward_arrive_slot[1];
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      forward_values[i*5 +: 5] = 5'd0;
      for (int b = 0; b < 5; b++) begin
        if (forward_arrive_present[2][i] && forward_arrive_bank[2][i] == 3'(b)) begin
          forward_values[i*5 +: 5] = word_entry(ext_rdata1[b][29:0], forward_arrive_slot[2][i]);
        end
      end
    end
  end

  register_fifo #(.WIDTH(15), .DEPTH(STREAM_DEPTH)) u_forward_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (outer_start),
    .push      (forward_arrive_present[2] != 3'd0),
    .push_data (forward_values),
    .pop       (forward_pop),
    .head      (outer_fwd_prior),
    .empty     (forward_queue_empty),
    .full      ()
  );

  assign outer_fwd_valid = !forward_queue_empty;
  assign forward_pop = outer_fwd_valid && outer_fwd_ready;

  // OUTER BACKWARD READS
  interleaver_qpp_backward u_backward_qpp (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (outer_start),
    .rate            (rate),
    .last_window     (last_window),
    .last_window_top (last_window_top),
    .record_valid    (!record_empty),
    .record_state    (record_head),
    .record_pop      (record_pop),
    .step_valid      (backward_step_valid),
    .step_take       (backward_issue),
    .step_present    (backward_present),
    .step_bank       (backward_bank),
    .step_slot       (backward_slot),
    .step_address    (backward_address)
  );

  // A step's merge reads go out together, in a cycle where none of their
  // banks is written and every one of their tables has room.
  always_comb begin
    backward_blocked = 1'b0;
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < 5; b++) begin
        if (backward_present[i] && backward_bank[i] == 3'(b) && (outer_write[b] || table_full[b])) begin
          backward_blocked = 1'b1;
        end
      end
    end
  end

  assign backward_issue = outer_active && backward_step_valid && !backward_blocked
                          && (backward_reserved < 4'(STREAM_DEPTH));

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      backward_read[b] = 1'b0;
      backward_read_address[b] = backward_address[0];
      backward_read_slot[b] = backward_slot[0];
      for (int i = 0; i < 3; i++) begin
        if (backward_present[i] && backward_bank[i] == 3'(b)) begin
          backward_read[b] = backward_issue;
          backward_read_address[b] = backward_address[i];
          backward_read_slot[b] = backward_slot[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_arrive_present[0] <= 3'd0;
      backward_arrive_present[1] <= 3'd0;
      backward_arrive_present[2] <= 3'd0;
      backward_reserved <= 4'd0;
    end else if (outer_start) begin
      backward_arrive_present[0] <= 3'd0;
      backward_arrive_present[1] <= 3'd0;
      backward_arrive_present[2] <= 3'd0;
      backward_reserved <= 4'd0;
    end else begin
      backward_arrive_present[0] <= backward_issue ? backward_present : 3'd0;
      backward_arrive_present[1] <= backward_arrive_present[0];
      backward_arrive_present[2] <= backward_arrive_present[1];
      if (backward_issue && !backward_pop) begin
        backward_reserved <= backward_reserved + 4'd1;
      end else if (backward_pop && !backward_issue) begin
        backward_reserved <= backward_reserved - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    backward_arrive_bank[0] <= backward_bank;
    backward_arrive_slot[0] <= backward_slot;
    backward_arrive_bank[1] <= backward_arrive_bank[0];
    backward_arrive_slot[1] <= backward_arrive_slot[0];
    backward_arrive_bank[2] <= backward_arrive_bank[1];
    backward_arrive_slot[2] <= backward_arrive_slot[1];
  end

  // A coded bit in slot 0 or 1 also brings the decision that the last outer
  // half stored for its step in bit 30 or 31 of its word.
  always_comb begin
    backward_arrive_read = 5'd0;
    backward_placed = 1'b0;
    backward_stored = 1'b0;
    for (int i = 0; i < 3; i++) begin
      backward_values[i*5 +: 5] = 5'd0;
      for (int b = 0; b < 5; b++) begin
        if (backward_arrive_present[2][i] && backward_arrive_bank[2][i] == 3'(b)) begin
          backward_values[i*5 +: 5] = word_entry(ext_rdata0[b][29:0], backward_arrive_slot[2][i]);
          backward_arrive_read[b] = 1'b1;
          if (backward_arrive_slot[2][i] < 3'd2) begin
            backward_placed = 1'b1;
            backward_stored = backward_stored | ext_rdata0[b][30 + int'(backward_arrive_slot[2][i][0])];
          end
        end
      end
    end
  end

  register_fifo #(.WIDTH(17), .DEPTH(STREAM_DEPTH)) u_backward_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (outer_start),
    .push      (backward_arrive_present[2] != 3'd0),
    .push_data ({backward_placed, backward_stored, backward_values}),
    .pop       (backward_pop),
    .head      (outer_bwd_prior),
    .empty     (backward_queue_empty),
    .full      ()
  );

  assign outer_bwd_valid = !backward_queue_empty;
  assign backward_pop = outer_bwd_valid && outer_bwd_ready;

  // OUTER EXTRINSIC WRITES
  interleaver_outer_steps u_ext_steps (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (outer_start),
    .rate            (rate),
    .last_window     (last_window),
    .last_window_top (last_window_top),
    .advance         (ext_intake),
    .present         (ext_present),
    .bank            (ext_bank),
    .last            (ext_last)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_active <= 1'b0;
    end else if (outer_start) begin
      ext_active <= 1'b1;
    end else if (ext_intake && ext_last) begin
      ext_active <= 1'b0;
    end
  end

  assign outer_ext_ready = outer_active && ext_active;
  assign ext_intake = outer_ext_valid && outer_ext_ready;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      outer_write[b] = 1'b0;
      outer_write_value[b] = outer_ext[4:0];
      for (int i = 0; i < 3; i++) begin
        if (ext_present[i] && ext_bank[i] == 3'(b)) begin
          outer_write[b] = ext_intake;
          outer_write_value[b] = outer_ext[i*5 +: 5];
        end
      end
    end
  end

  // MERGE TABLES
  // A table's registers change only when it allocates, loads, merges or clears, so
  // those are its clock enable. The gate is also open in reset, as the unit gates are.
  for (genvar b = 0; b < 5; b++) begin : g_table
    logic table_clk;

    clock_gate u_table_gate (
      .clk        (clk),
      .enable     (backward_read[b] | backward_arrive_read[b] | outer_write[b] | outer_start | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (table_clk)
    );

    interleaver_merge_table #(.DEPTH(TABLE_DEPTH)) u_table (
      .clk              (table_clk),
      .rst_n            (rst_n),
      .clear            (outer_start),
      .allocate         (backward_read[b]),
      .allocate_address (backward_read_address[b]),
      .allocate_slot    (backward_read_slot[b]),
      .load             (backward_arrive_read[b]),
      .load_word        (ext_rdata0[b]),
      .merge            (outer_write[b]),
      .merge_value      (outer_write_value[b]),
      .merge_decision   (outer_ext[15]),
      .full             (table_full[b]),
      .head_ready       (table_head_ready[b]),
      .head_address     (table_head_address[b]),
      .head_slot        (table_head_slot[b]),
      .merged_word      (table_merged_word[b])
    );
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_cs0 <= 5'd0;
      ext_we0 <= 5'd0;
      ext_cs1 <= 5'd0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        if (inner_active) begin
          ext_cs0[b] <= inner_write_request || inner_backward_request[b];
          ext_we0[b] <= inner_write_request;
          ext_cs1[b] <= inner_forward_request[b];
        end else if (outer_active) begin
          ext_cs0[b] <= outer_write[b] || backward_read[b];
          ext_we0[b] <= outer_write[b];
          ext_cs1[b] <= forward_read[b];
        end else begin
          ext_cs0[b] <= 1'b0;
          ext_we0[b] <= 1'b0;
          ext_cs1[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      if (inner_active) begin
        if (inner_write_request) begin
          ext_addr0[b] <= inner_write_group;
          ext_wdata0[b] <= {2'b00, inner_write_data[b]};
        end else if (inner_backward_request[b]) begin
          ext_addr0[b] <= inner_backward_address[b];
        end
        if (inner_forward_request[b]) begin
          ext_addr1[b] <= inner_forward_address[b];
        end
      end else if (outer_active) begin
        if (outer_write[b]) begin
          ext_addr0[b] <= table_head_address[b];
          ext_wdata0[b] <= table_merged_word[b];
        end else if (backward_read[b]) begin
          ext_addr0[b] <= backward_read_address[b];
        end
        if (forward_read[b]) begin
          ext_addr1[b] <= forward_read_address[b];
        end
      end
    end
  end

  // HALF DONE
  // Each half ends one cycle after its last word write is at the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_last_written <= 1'b0;
      outer_last_written <= 1'b0;
      inner_done <= 1'b0;
      outer_done <= 1'b0;
    end else begin
      inner_last_written <= inner_active && inner_write_last;
      outer_last_written <= outer_active && ext_intake && ext_last;
      inner_done <= inner_last_written;
      outer_done <= outer_last_written;
    end
  end

`ifndef SYNTHESIS
  // MERGE CHECK
  // A merged word must carry every write already made to its word in this
  // half, so all its other entries must equal the last word written there.
  logic [31:0] written_word [5][512];
  logic        written_known [5][512];

  always_ff @(posedge clk) begin
    if (inner_start || outer_start) begin
      for (int b = 0; b < 5; b++) begin
        for (int a = 0; a < 512; a++) begin
          written_known[b][a] <= 1'b0;
        end
      end
    end else if (rst_n) begin
      for (int b = 0; b < 5; b++) begin
        if (outer_active && outer_write[b]) begin
          if (written_known[b][table_head_address[b]]) begin
            assert (((table_merged_word[b] ^ written_word[b][table_head_address[b]])
                     & ~(32'h1f << (table_head_slot[b] * 5))
                     & ~((table_head_slot[b] < 3'd2) ? (32'h4000_0000 << table_head_slot[b]) : 32'd0)) == 32'd0)
              else $error("interleaver: bank %0d word %0d merged from a copy older than its last write",
                          b, table_head_address[b]);
          end
          written_word[b][table_head_address[b]] <= table_merged_word[b];
          written_known[b][table_head_address[b]] <= 1'b1;
        end
        if (outer_active && outer_write[b]) begin
          assert (table_head_ready[b])
            else $error("interleaver: extrinsic for bank %0d before its merge read returned", b);
        end
      end
    end
  end
`endif

endmodule
