// Decision store: the unplaced decisions of an outer half in registers and slot words, and their read-back.
module decision_store
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  rate,

  // UNPLACED DECISIONS, TWO STEPS A CYCLE IN STEP ORDER
  input  logic        start,
  input  logic        pair_valid,
  input  logic [1:0]  pair_unplaced,
  input  logic [1:0]  pair_bits,
  input  logic        pair_last,         // holds step K+31
  input  logic        cancel,

  // READ-BACK
  input  logic        prepare,
  output logic        prepared,
  output logic        word_valid,
  output logic [31:0] word,
  input  logic        word_next,

  // FREE EXTRINSIC WORDS
  output logic        extrinsic_request,
  output logic        extrinsic_write,
  output logic [5:0]  extrinsic_index,
  output logic [31:0] extrinsic_wdata,
  input  logic        extrinsic_done,
  input  logic [31:0] extrinsic_rdata,

  // FREE SLOT WORDS
  output logic        slot_request,
  output logic        slot_write,
  output logic [10:0] slot_word,
  output logic [31:0] slot_wdata,
  input  logic        slot_done,
  input  logic [31:0] slot_rdata
);

  localparam int REGISTER_WORDS = STORE_REGISTER_WORDS;
  localparam int SLOT_WORDS = STORE_SLOT_WORDS;
  localparam int SEGMENTS = 8;

  // Slot word of the store's slot word index
  function automatic logic [10:0] slot_word_of(input logic [5:0] index);
    return (index < 6'd30) ? 11'(11'd1890 + index) : 11'(11'd1990 + index);
  endfunction

  // PACKING
  // A word is complete at 32 bits, and the remainder after step K+31 is sent
  // one cycle later as a partial word.
  logic [31:0] fill_bits;
  logic [4:0]  fill_count;
  logic [1:0]  pair_count;
  logic [1:0]  pair_packed;
  logic [32:0] joined;
  logic [5:0]  joined_count;
  logic        flush_pending;
  logic        cancelled;            // no read-back follows this half
  logic        stored;               // every store word of the half is made
  logic        aligning;
  logic        emit;
  logic [31:0] emit_word;
  logic [7:0]  words_written;
  logic        emit_to_registers;
  logic        memory_pending;       // writes waiting
  logic        memory_to_extrinsic;
  logic [7:0]  memory_index;         // store word less the register words
  logic [31:0] memory_data;
  logic        memory_full;
  logic        memory_empty;
  logic        read_pending;
  logic        fetched_valid;
  logic [31:0] fetched_word;
  logic [7:0]  read_memory_index;
  logic        read_from_extrinsic;
  logic        memory_done;

  always_comb begin
    case (pair_unplaced)
      2'b01:   begin pair_count = 2'd1; pair_packed = {1'b0, pair_bits[0]}; end
      2'b10:   begin pair_count = 2'd1; pair_packed = {1'b0, pair_bits[1]}; end
      2'b11:   begin pair_count = 2'd2; pair_packed = pair_bits; end
      default: begin pair_count = 2'd0; pair_packed = 2'd0; end
    endcase
  end

  always_comb begin
    joined = {1'b0, fill_bits};
    joined[fill_count] = pair_packed[0];
    joined[6'(fill_count) + 6'd1] = pair_packed[1];
  end

  assign joined_count = {1'b0, fill_count} + {4'd0, pair_count};

  always_comb begin
    emit      = 1'b0;
    emit_word = joined[31:0];
    if (cancelled) begin
      emit = 1'b0;
    end else if (pair_valid && joined_count >= 6'd32) begin
      emit = 1'b1;
    end else if (flush_pending && fill_count != 5'd0 && !memory_full) begin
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
      cancelled     <= 1'b0;
      stored        <= 1'b0;
      words_written <= '0;
    end else if (start) begin
      fill_bits     <= '0;
      fill_count    <= '0;
      flush_pending <= 1'b0;
      cancelled     <= 1'b0;
      stored        <= 1'b0;
      words_written <= '0;
    end else if (cancel || cancelled) begin
      flush_pending <= 1'b0;
      cancelled     <= 1'b1;
    end else begin
      if (pair_valid) begin
        if (joined_count >= 6'd32) begin
          fill_bits  <= {31'd0, joined[32]};
          fill_count <= 5'(joined_count - 6'd32);
        end else begin
          fill_bits  <= joined[31:0];
          fill_count <= joined_count[4:0];
        end
        flush_pending <= pair_last;
      end else if (flush_pending && (fill_count == 5'd0 || emit)) begin
        flush_pending <= 1'b0;
        fill_count    <= '0;
        stored        <= 1'b1;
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
  // Each segment holds four bit lanes of every word behind its own gate, so
  // that a lane's registers and their clock can stand together.
  logic [31:0] register_top;
  logic        shift;
  logic        shift_in_write;
  logic [6:0]  align_left;
  logic [7:0]  read_index;
  logic        reading;

  assign shift_in_write = emit & emit_to_registers;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic       segment_clk;
    logic [3:0] lane_word [REGISTER_WORDS];

    clock_gate u_store_gate (
      .clk        (clk),
      .enable     (shift | ~rst_n),
      .test_enable(test_enable),
      .gated_clk  (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      lane_word[0] <= emit_word[4 * segment +: 4];
      for (int index = 1; index < REGISTER_WORDS; index++) begin
        lane_word[index] <= lane_word[index - 1];
      end
    end

    assign register_top[4 * segment +: 4] = lane_word[REGISTER_WORDS - 1];
  end

  // MEMORY WORDS
  // Store words above the registers go to the free slot words, whose port is
  // idle in an outer half, and then to the free extrinsic words, which take
  // only cycles that the half leaves on their port. Writes queue.
  logic [39:0] memory_head;

  register_fifo #(.WIDTH(40), .DEPTH(4)) u_write_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (start | cancel | cancelled),
    .push      (emit & ~emit_to_registers),
    .push_data ({words_written - 8'(REGISTER_WORDS), emit_word}),
    .pop       (memory_pending & memory_done),
    .head      (memory_head),
    .empty     (memory_empty),
    .full      (memory_full)
  );

  assign memory_pending      = ~memory_empty;
  assign memory_index        = memory_head[39:32];
  assign memory_data         = memory_head[31:0];
  assign memory_to_extrinsic = (memory_index >= 8'(SLOT_WORDS));

  // READ-BACK
  // The store may still take the half's last windows when the read-back is
  // chosen, so the registers are aligned once every store word is made and
  // written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_left    <= '0;
      aligning      <= 1'b0;
      reading       <= 1'b0;
      prepared      <= 1'b0;
      read_index    <= '0;
      read_pending  <= 1'b0;
      fetched_valid <= 1'b0;
    end else if (start) begin
      aligning      <= 1'b0;
      reading       <= 1'b0;
      prepared      <= 1'b0;
      read_pending  <= 1'b0;
      fetched_valid <= 1'b0;
    end else if (prepare) begin
      aligning      <= 1'b0;
      reading       <= 1'b1;
      prepared      <= 1'b0;
      read_index    <= '0;
      fetched_valid <= 1'b0;
    end else if (reading) begin
      if (!aligning && !prepared && stored && !memory_pending) begin
        aligning   <= 1'b1;
        align_left <= (words_written >= 8'(REGISTER_WORDS)) ? 7'd0 : 7'(8'(REGISTER_WORDS) - words_written);
      end else if (aligning && align_left != 7'd0) begin
        align_left <= align_left - 7'd1;
      end else if (aligning) begin
        aligning <= 1'b0;
        prepared <= 1'b1;
      end
      if (prepared && word_next) begin
        read_index    <= read_index + 8'd1;
        fetched_valid <= 1'b0;
      end
      if (read_pending && memory_done) begin
        read_pending  <= 1'b0;
        fetched_valid <= 1'b1;
      end else if (prepared && !read_pending && !fetched_valid && !word_next
                   && read_index >= 8'(REGISTER_WORDS) && read_index < words_written) begin
        read_pending <= 1'b1;
      end
    end
  end

  assign read_memory_index   = read_index - 8'(REGISTER_WORDS);
  assign read_from_extrinsic = (read_memory_index >= 8'(SLOT_WORDS));

  always_ff @(posedge clk) begin
    if (read_pending && memory_done) begin
      fetched_word <= read_from_extrinsic ? extrinsic_rdata : slot_rdata;
    end
  end

  assign shift = shift_in_write
               | (aligning && align_left != 7'd0)
               | (reading && prepared && word_next && read_index < 8'(REGISTER_WORDS));

  assign word_valid = prepared && (read_index < 8'(REGISTER_WORDS) ? (read_index < words_written) : fetched_valid);
  assign word       = (read_index < 8'(REGISTER_WORDS)) ? register_top : fetched_word;

  // PORTS
  logic       use_extrinsic;
  logic [7:0] port_index;

  assign use_extrinsic = memory_pending ? memory_to_extrinsic : read_from_extrinsic;
  assign port_index    = memory_pending ? memory_index : read_memory_index;
  assign memory_done   = use_extrinsic ? extrinsic_done : slot_done;

  assign extrinsic_request = (memory_pending | read_pending) & use_extrinsic;
  assign extrinsic_write   = memory_pending;
  assign extrinsic_index   = 6'(port_index - 8'(SLOT_WORDS));
  assign extrinsic_wdata   = memory_data;
  assign slot_request      = (memory_pending | read_pending) & ~use_extrinsic;
  assign slot_write        = memory_pending;
  assign slot_word         = slot_word_of(6'(port_index));
  assign slot_wdata        = memory_data;

`ifndef SYNTHESIS
  // CAPACITY CHECK
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(emit && words_written >= 8'(STORE_WORDS)))
        else $error("decision_store: store word %0d beyond the %0d planned", words_written, STORE_WORDS);
      assert (!(emit && !emit_to_registers && memory_full))
        else $error("decision_store: store word %0d while four memory writes wait", words_written);
      assert (!(word_next && !word_valid))
        else $error("decision_store: read-back took a word that is not there");
    end
  end
`endif

endmodule
