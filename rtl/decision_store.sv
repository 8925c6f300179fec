// Decision store: the unplaced decisions of an outer half in registers and slot words, and their read-back.
module decision_store
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  rate,

  // GROUPS OF 16 STEPS FROM THE CRC READ
  input  logic        start,
  input  logic        enable,
  input  logic        group_take,
  input  logic [15:0] group_bits,
  input  logic [15:0] group_steps,       // steps up to K+31
  input  logic        group_final,
  input  logic        cancel,

  // READ-BACK
  input  logic        prepare,
  output logic        prepared,
  output logic        word_valid,
  output logic [31:0] word,
  input  logic        word_next,

  // SLOT WORDS
  output logic        store_request,
  output logic        store_write,
  output logic [10:0] store_word,
  output logic [31:0] store_wdata,
  input  logic        store_done,
  input  logic [31:0] store_rdata
);

  localparam int REGISTER_WORDS = STORE_REGISTER_WORDS;
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_WORDS = REGISTER_WORDS / SEGMENTS;

  // Slot word of store word 100 + index
  function automatic logic [10:0] slot_word_of(input logic [5:0] index);
    return (index < 6'd30) ? 11'(11'd1890 + index) : 11'(11'd1990 + index);
  endfunction

  // GROUP MASK
  logic [4:0]  phase;
  logic [15:0] unplaced_mask;
  logic [4:0]  period;
  logic [19:0] pattern;
  logic [5:0]  phase_sum [16];

  assign period  = pattern_period(rate);
  assign pattern = unplaced_pattern(rate);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      phase_sum[k] = {1'b0, phase} + 6'(k);
      if (phase_sum[k] >= {1'b0, period}) begin
        phase_sum[k] = phase_sum[k] - {1'b0, period};
      end
      if (phase_sum[k] >= {1'b0, period}) begin
        phase_sum[k] = phase_sum[k] - {1'b0, period};
      end
      unplaced_mask[k] = pattern[phase_sum[k][4:0]] & group_steps[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (start) begin
      phase <= '0;
    end else if (group_take) begin
      phase <= (phase_sum[15][4:0] + 5'd1 == period) ? 5'd0 : phase_sum[15][4:0] + 5'd1;
    end
  end

  // COMPACTION
  logic [15:0] packed_bits;
  logic [4:0]  packed_count;

  always_comb begin
    packed_bits  = '0;
    packed_count = '0;
    for (int k = 0; k < 16; k++) begin
      if (unplaced_mask[k]) begin
        packed_bits[packed_count[3:0]] = group_bits[k];
        packed_count = packed_count + 5'd1;
      end
    end
  end

  // PACKING
  // A word is complete at 32 bits, and the final group's remainder is sent
  // one cycle later as a partial word.
  logic [31:0] fill_bits;
  logic [4:0]  fill_count;
  logic [47:0] joined;
  logic [5:0]  joined_count;
  logic        flush_pending;
  logic        emit;
  logic [31:0] emit_word;
  logic [7:0]  words_written;
  logic        slot_pending;
  logic        emit_to_registers;

  assign joined       = {16'd0, fill_bits} | ({32'd0, packed_bits} << fill_count);
  assign joined_count = {1'b0, fill_count} + {1'b0, packed_count};

  always_comb begin
    emit      = 1'b0;
    emit_word = joined[31:0];
    if (enable && group_take && joined_count >= 6'd32) begin
      emit = 1'b1;
    end else if (flush_pending && !group_take && fill_count != 5'd0 && !slot_pending) begin
      emit      = 1'b1;
      emit_word = fill_bits;
    end
  end

  assign emit_to_registers = (words_written < 8'(REGISTER_WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bits     <= '0;
      fill_count    <= '0;
      flush_pending <= 1'b0;
      words_written <= '0;
    end else if (start) begin
      fill_bits     <= '0;
      fill_count    <= '0;
      flush_pending <= 1'b0;
      words_written <= '0;
    end else if (cancel) begin
      flush_pending <= 1'b0;
    end else begin
      if (enable && group_take) begin
        if (joined_count >= 6'd32) begin
          fill_bits  <= joined[47:32];
          fill_count <= 5'(joined_count - 6'd32);
        end else begin
          fill_bits  <= joined[31:0];
          fill_count <= joined_count[4:0];
        end
        flush_pending <= group_final;
      end else if (flush_pending && (fill_count == 5'd0 || emit)) begin
        flush_pending <= 1'b0;
        fill_count    <= '0;
      end
      if (emit) begin
        words_written <= words_written + 8'd1;
      end
    end
  end

  // REGISTER WORDS
  // Word 0 takes each new store word and every word moves up one. The
  // read-back moves the words up until the half's first word is at the top
  // and then takes the top word and moves them again for each word it uses.
  logic [31:0] segment_top [SEGMENTS];
  logic        shift;
  logic        shift_in_write;
  logic [6:0]  align_left;
  logic [7:0]  read_index;
  logic        reading;

  assign shift_in_write = emit & emit_to_registers;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic        segment_clk;
    logic [31:0] segment_in;
    logic [31:0] segment_word [SEGMENT_WORDS];

    clock_gate u_store_gate (
      .clk        (clk),
      .enable     (shift),
      .test_enable(test_enable),
      .gated_clk  (segment_clk)
    );

    if (segment == 0) begin : g_head
      assign segment_in = emit_word;
    end else begin : g_link
      assign segment_in = segment_top[segment - 1];
    end

    always_ff @(posedge segment_clk) begin
      segment_word[0] <= segment_in;
      for (int index = 1; index < SEGMENT_WORDS; index++) begin
        segment_word[index] <= segment_word[index - 1];
      end
    end

    assign segment_top[segment] = segment_word[SEGMENT_WORDS - 1];
  end

  // SLOT WRITES
  logic [10:0] slot_word_write;
  logic [31:0] slot_data_write;
  logic        slot_read_pending;
  logic        slot_word_valid;
  logic [31:0] slot_word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pending <= 1'b0;
    end else if (start || cancel) begin
      slot_pending <= 1'b0;
    end else if (emit && !emit_to_registers) begin
      slot_pending <= 1'b1;
    end else if (store_done && !slot_read_pending) begin
      slot_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !emit_to_registers) begin
      slot_word_write <= slot_word_of(6'(words_written - 8'(REGISTER_WORDS)));
      slot_data_write <= emit_word;
    end
  end

  // READ-BACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_left        <= '0;
      reading           <= 1'b0;
      prepared          <= 1'b0;
      read_index        <= '0;
      slot_read_pending <= 1'b0;
      slot_word_valid   <= 1'b0;
    end else if (start) begin
      reading           <= 1'b0;
      prepared          <= 1'b0;
      slot_read_pending <= 1'b0;
      slot_word_valid   <= 1'b0;
    end else if (prepare) begin
      align_left      <= (words_written >= 8'(REGISTER_WORDS)) ? 7'd0 : 7'(8'(REGISTER_WORDS) - words_written);
      reading         <= 1'b1;
      prepared        <= 1'b0;
      read_index      <= '0;
      slot_word_valid <= 1'b0;
    end else if (reading) begin
      if (align_left != 7'd0) begin
        align_left <= align_left - 7'd1;
      end else if (!prepared && !slot_pending && !flush_pending) begin
        prepared <= 1'b1;
      end
      if (prepared && word_next) begin
        read_index      <= read_index + 8'd1;
        slot_word_valid <= 1'b0;
      end
      if (slot_read_pending && store_done) begin
        slot_read_pending <= 1'b0;
        slot_word_valid   <= 1'b1;
      end else if (prepared && !slot_read_pending && !slot_word_valid && !word_next
                   && read_index >= 8'(REGISTER_WORDS) && read_index < words_written) begin
        slot_read_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_read_pending && store_done) begin
      slot_word_data <= store_rdata;
    end
  end

  assign shift = shift_in_write
               | (reading && align_left != 7'd0)
               | (reading && prepared && word_next && read_index < 8'(REGISTER_WORDS));

  assign word_valid = prepared && (read_index < 8'(REGISTER_WORDS) ? (read_index < words_written) : slot_word_valid);
  assign word       = (read_index < 8'(REGISTER_WORDS)) ? segment_top[SEGMENTS - 1] : slot_word_data;

  // SLOT PORT
  assign store_request = slot_pending | slot_read_pending;
  assign store_write   = slot_pending;
  assign store_word    = slot_pending ? slot_word_write : slot_word_of(6'(read_index - 8'(REGISTER_WORDS)));
  assign store_wdata   = slot_data_write;

`ifndef SYNTHESIS
  // CAPACITY CHECK
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(emit && words_written >= 8'(STORE_WORDS)))
        else $error("decision_store: store word %0d beyond the %0d planned", words_written, STORE_WORDS);
      assert (!(emit && !emit_to_registers && slot_pending))
        else $error("decision_store: store word %0d while a slot write waits", words_written);
      assert (!(word_next && !word_valid))
        else $error("decision_store: read-back took a word that is not there");
    end
  end
`endif

endmodule
