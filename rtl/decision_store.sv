// Decision store: unplaced decisions of an outer half in free slot words, and their read-back.
module decision_store
  import scppm_pkg::*;
(
  input  logic        clk,                // clk_store: runs while keep, read_back or busy
  input  logic        rst_n,
  input  logic [1:0]  rate,

  // HALF CONTROL
  input  logic        outer_start,
  input  logic        keep,               // through a half that writes the store
  input  logic        read_back,          // through a half that reads it back
  output logic        busy,

  // DECISIONS FROM THE OUTER DECODER
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_bit,
  input  logic        in_placed,
  input  logic        in_stored,

  // DECISIONS TO THE WINDOW BUFFERS
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_bit,

  // STORE WORDS, THROUGH THE LOADER
  output logic        store_request,
  output logic        store_write,
  output logic [10:0] store_word,
  output logic [31:0] store_wdata,
  input  logic        store_done,
  input  logic [31:0] store_rdata
);

  typedef enum logic [1:0] {
    FROM_MEMORY,
    FROM_HELD,
    FROM_FILL,
    FROM_NONE
  } source_t;

  // Store word j is slot word 1,890 + j up to 29, then the words above the
  // rate's outer edge metrics up to 2,047.
  function automatic logic [10:0] slot_word_of(input logic [1:0] rate_code, input logic [6:0] index);
    if (index < 7'd30) begin
      return 11'd1890 + 11'(index);
    end else if (rate_code == RATE_1_3) begin
      return 11'd1951 + 11'(index);
    end
    return 11'd1971 + 11'(index);
  endfunction

  function automatic logic [6:0] slot_words_of(input logic [1:0] rate_code);
    return (rate_code == RATE_1_3) ? 7'd97 : 7'd77;
  endfunction

  logic        take;
  logic        unplaced_take;

  // WRITE SIDE
  logic [31:0] fill_bits;
  logic [4:0]  fill_count;
  logic [31:0] held_word;             // a complete word on its way to memory, or kept
  logic        held_pending;
  logic        held_kept;             // the word after the last slot store word
  logic [6:0]  words_written;
  logic        push;
  logic        complete;

  // READ SIDE
  logic [31:0] current_word;
  logic        current_valid;
  logic [4:0]  read_bit;
  logic [6:0]  words_read;
  logic        read_pending;
  source_t     source;
  logic        pop;
  logic        read_issue;

  assign take          = in_valid && in_ready;
  assign unplaced_take = take && !in_placed;
  assign push          = keep && unplaced_take;
  assign complete      = push && (fill_count == 5'd31);
  assign pop           = read_back && unplaced_take;

  // A word completes at most every 32 decisions and its write takes a few
  // cycles, so the stall below only guards against a long edge access.
  assign in_ready  = out_ready
                     && (!read_back || in_placed || current_valid)
                     && !(keep && held_pending && fill_count == 5'd31);
  assign out_valid = in_valid
                     && (!read_back || in_placed || current_valid)
                     && !(keep && held_pending && fill_count == 5'd31);
  assign out_bit   = !read_back ? in_bit : (in_placed ? in_stored : current_word[read_bit]);

  // PACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count    <= '0;
      held_pending  <= 1'b0;
      held_kept     <= 1'b0;
      words_written <= '0;
    end else if (outer_start && keep) begin
      fill_count    <= '0;
      held_kept     <= 1'b0;
      words_written <= '0;
    end else begin
      if (push) begin
        fill_count <= fill_count + 5'd1;
      end
      if (complete) begin
        if (words_written < slot_words_of(rate)) begin
          held_pending <= 1'b1;
        end else begin
          held_kept <= 1'b1;
        end
      end else if (held_pending && store_done && !read_pending) begin
        held_pending  <= 1'b0;
        words_written <= words_written + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fill_bits[fill_count] <= in_bit;
    end
    if (complete) begin
      held_word <= {in_bit, fill_bits[30:0]};
    end
  end

  // READ-BACK
  // Memory words come back in order, then the kept word, then the word that
  // was being filled. Each is fetched when the one before it is used up.
  assign read_issue = read_back && !current_valid && !read_pending && !held_pending
                      && source == FROM_MEMORY && words_read < words_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      read_bit      <= '0;
      words_read    <= '0;
      read_pending  <= 1'b0;
      source        <= FROM_MEMORY;
    end else if (outer_start) begin
      current_valid <= 1'b0;
      read_bit      <= '0;
      words_read    <= '0;
      read_pending  <= 1'b0;
      source        <= FROM_MEMORY;
    end else if (read_back) begin
      if (pop) begin
        read_bit <= read_bit + 5'd1;
        if (read_bit == 5'd31) begin
          current_valid <= 1'b0;
        end
      end
      if (read_issue) begin
        read_pending <= 1'b1;
      end else if (read_pending && store_done) begin
        read_pending  <= 1'b0;
        current_valid <= 1'b1;
        words_read    <= words_read + 7'd1;
      end else if (!current_valid && !read_pending) begin
        case (source)
          FROM_MEMORY: begin
            if (words_read == words_written && !held_pending) begin
              source <= FROM_HELD;
            end
          end
          FROM_HELD: begin
            source <= FROM_FILL;
            current_valid <= held_kept;
          end
          FROM_FILL: begin
            source <= FROM_NONE;
            current_valid <= 1'b1;
          end
          default: begin
            source <= FROM_NONE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && store_done) begin
      current_word <= store_rdata;
    end else if (read_back && !current_valid && !read_pending && source == FROM_HELD) begin
      current_word <= held_word;
    end else if (read_back && !current_valid && !read_pending && source == FROM_FILL) begin
      current_word <= fill_bits;
    end
  end

  // STORE PORT
  assign store_request = held_pending || read_pending;
  assign store_write   = held_pending;
  assign store_word    = slot_word_of(rate, held_pending ? words_written : words_read);
  assign store_wdata   = held_word;
  assign busy          = held_pending || read_pending;

`ifndef SYNTHESIS
  // CAPACITY CHECK
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(complete && held_kept))
        else $error("decision_store: a second word after the last slot store word");
      assert (!(complete && held_pending))
        else $error("decision_store: a word completed while the one before it waits");
      assert (!(pop && !current_valid))
        else $error("decision_store: read-back used a bit that is not there");
      assert (!(pop && source == FROM_NONE && read_bit >= fill_count))
        else $error("decision_store: read-back passed the last stored decision");
      assert (!(outer_start && keep && rate == RATE_2_3))
        else $error("decision_store: rate 2/3 has no store");
    end
  end
`endif

endmodule
