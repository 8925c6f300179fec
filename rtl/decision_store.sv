// Decision store: a shift register of output words in three clock-gated segments.
module decision_store
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        test_enable,
  input  logic [1:0]  rate,
  input  logic        shift,
  input  logic [31:0] shift_data,
  output logic [31:0] tail_data
);

  // Segment ends are the last output words of rates 1/3, 1/2 and 2/3
  localparam int FIRST_WORDS  = 157;
  localparam int SECOND_WORDS = 79;
  localparam int THIRD_WORDS  = 78;

  logic        clk_first;
  logic        clk_second;
  logic        clk_third;
  logic        shift_second;
  logic        shift_third;
  logic [31:0] first_words  [FIRST_WORDS];
  logic [31:0] second_words [SECOND_WORDS];
  logic [31:0] third_words  [THIRD_WORDS];

  assign shift_second = shift & (rate != RATE_1_3);
  assign shift_third  = shift & (rate == RATE_2_3);

  // SEGMENT CLOCKS
  clock_gate u_first_gate (
    .clk        (clk),
    .enable     (shift),
    .test_enable(test_enable),
    .gated_clk  (clk_first)
  );

  clock_gate u_second_gate (
    .clk        (clk),
    .enable     (shift_second),
    .test_enable(test_enable),
    .gated_clk  (clk_second)
  );

  clock_gate u_third_gate (
    .clk        (clk),
    .enable     (shift_third),
    .test_enable(test_enable),
    .gated_clk  (clk_third)
  );

  // SHIFT
  // No reset: every outer half writes the words that the output reads.
  always_ff @(posedge clk_first) begin
    first_words[0] <= shift_data;
    for (int index = 1; index < FIRST_WORDS; index++) begin
      first_words[index] <= first_words[index - 1];
    end
  end

  always_ff @(posedge clk_second) begin
    second_words[0] <= first_words[FIRST_WORDS - 1];
    for (int index = 1; index < SECOND_WORDS; index++) begin
      second_words[index] <= second_words[index - 1];
    end
  end

  always_ff @(posedge clk_third) begin
    third_words[0] <= second_words[SECOND_WORDS - 1];
    for (int index = 1; index < THIRD_WORDS; index++) begin
      third_words[index] <= third_words[index - 1];
    end
  end

  // OLDEST WORD OF THE RATE
  always_comb begin
    case (rate)
      RATE_1_3: tail_data = first_words[FIRST_WORDS - 1];
      RATE_1_2: tail_data = second_words[SECOND_WORDS - 1];
      default:  tail_data = third_words[THIRD_WORDS - 1];
    endcase
  end

endmodule
