// Decision store: the unplaced decisions of an outer half in free memory words, and their read-back.
module decision_store
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // UNPLACED DECISIONS, TWO STEPS A CYCLE IN STEP ORDER
  input  logic        start,
  input  logic        pair_valid,
  input  logic [1:0]  pair_unplaced,
  input  logic [1:0]  pair_bits,
  input  logic        pair_last,         // holds step K+31
  output logic        pair_ready,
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

  localparam int SLOT_WORDS = STORE_SLOT_WORDS;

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
  logic        emit;
  logic [31:0] emit_word;
  logic [6:0]  words_written;
  logic        memory_pending;       // writes waiting
  logic        memory_full;
  logic        memory_to_extrinsic;
  logic [6:0]  memory_index;
  logic [31:0] memory_data;
  logic        memory_done;
  logic        reading;
  logic [6:0]  read_index;
  logic        read_pending;
  logic        read_from_extrinsic;
  logic        fetched_valid;
  logic [31:0] fetched_word;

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
        words_written <= words_written + 7'd1;
      end
    end
  end

  // MEMORY WORDS
  // Store words go to the free slot words, whose port is idle in an outer
  // half, and then to the free extrinsic words, which take only cycles that
  // the half leaves on their port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_pending <= 1'b0;
    end else if (start || cancel || cancelled) begin
      memory_pending <= 1'b0;
    end else if (emit) begin
      memory_pending <= 1'b1;
    end else if (memory_done && !read_pending) begin
      memory_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      memory_index <= words_written;
      memory_data  <= emit_word;
    end
  end

  // The reader waits while a word is written, so a word never meets another.
  assign pair_ready  = ~memory_pending;
  assign memory_full = memory_pending;
  assign memory_to_extrinsic = (memory_index >= 7'(SLOT_WORDS));

  // READ-BACK
  // The store may still take the half's last windows when the read-back is
  // chosen, so the read-back starts once every store word is made and
  // written. Each word is fetched when the one before it is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading       <= 1'b0;
      prepared      <= 1'b0;
      read_index    <= '0;
      read_pending  <= 1'b0;
      fetched_valid <= 1'b0;
    end else if (start) begin
      reading       <= 1'b0;
      prepared      <= 1'b0;
      read_pending  <= 1'b0;
      fetched_valid <= 1'b0;
    end else if (prepare) begin
      reading       <= 1'b1;
      prepared      <= 1'b0;
      read_index    <= '0;
      fetched_valid <= 1'b0;
    end else if (reading) begin
      if (!prepared && stored && !memory_pending) begin
        prepared <= 1'b1;
      end
      if (prepared && word_next) begin
        read_index    <= read_index + 7'd1;
        fetched_valid <= 1'b0;
      end
      if (read_pending && memory_done) begin
        read_pending  <= 1'b0;
        fetched_valid <= 1'b1;
      end else if (prepared && !read_pending && !fetched_valid && !word_next && read_index < words_written) begin
        read_pending <= 1'b1;
      end
    end
  end

  assign read_from_extrinsic = (read_index >= 7'(SLOT_WORDS));

  always_ff @(posedge clk) begin
    if (read_pending && memory_done) begin
      fetched_word <= read_from_extrinsic ? extrinsic_rdata : slot_rdata;
    end
  end

  assign word_valid = prepared && fetched_valid;
  assign word       = fetched_word;

  // PORTS
  logic       use_extrinsic;
  logic [6:0] port_index;

  assign use_extrinsic = memory_pending ? memory_to_extrinsic : read_from_extrinsic;
  assign port_index    = memory_pending ? memory_index : read_index;
  assign memory_done   = use_extrinsic ? extrinsic_done : slot_done;

  assign extrinsic_request = (memory_pending | read_pending) & use_extrinsic;
  assign extrinsic_write   = memory_pending;
  assign extrinsic_index   = 6'(port_index - 7'(SLOT_WORDS));
  assign extrinsic_wdata   = memory_data;
  assign slot_request      = (memory_pending | read_pending) & ~use_extrinsic;
  assign slot_write        = memory_pending;
  assign slot_word         = slot_word_of(6'(port_index));
  assign slot_wdata        = memory_data;

`ifndef SYNTHESIS
  // CAPACITY CHECK
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(emit && words_written >= 7'(STORE_WORDS)))
        else $error("decision_store: store word %0d beyond the %0d planned", words_written, STORE_WORDS);
      assert (!(emit && memory_pending))
        else $error("decision_store: store word %0d while a memory write waits", words_written);
      assert (!(word_next && !word_valid))
        else $error("decision_store: read-back took a word that is not there");
    end
  end
`endif

endmodule
