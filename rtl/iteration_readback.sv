// Read-back of a stored outer half: the decisions of every step in step order.
module iteration_readback
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  rate,

  // STEPS FROM THE INTERLEAVER'S FORWARD WALK
  input  logic        item_valid,
  output logic        item_ready,
  input  logic        item_placed,
  input  logic        item_decision,

  // UNPLACED DECISIONS
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic        word_next,

  // DECISIONS
  output logic        decision_valid,
  input  logic        decision_ready,
  output logic [13:0] decision_step,
  output logic        decision_bit
);

  function automatic logic [13:0] last_crc_step(input logic [1:0] rate_code);
    case (rate_code)
      RATE_1_3: return 14'd5037;
      RATE_1_2: return 14'd7557;
      default:  return 14'd10077;
    endcase
  endfunction

  function automatic logic [13:0] last_step(input logic [1:0] rate_code);
    case (rate_code)
      RATE_1_3: return 14'd5039;
      RATE_1_2: return 14'd7559;
      default:  return 14'd10079;
    endcase
  endfunction

  // STEPS
  // The store holds no decision above step K+31, and those steps read zero.
  logic [13:0] step;
  logic [4:0]  unplaced_bit;
  logic        stored;
  logic        active;
  logic        take;

  assign stored         = (step <= last_crc_step(rate));
  assign decision_valid = active && item_valid && (item_placed || !stored || word_valid);
  assign decision_step  = step;
  assign decision_bit   = !stored ? 1'b0 : (item_placed ? item_decision : word[unplaced_bit]);
  assign take           = decision_valid && decision_ready;
  assign item_ready     = take;
  assign word_next      = take && stored && !item_placed && (unplaced_bit == 5'd31 || step == last_crc_step(rate));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= '0;
      unplaced_bit <= '0;
      active       <= 1'b0;
    end else if (start) begin
      step         <= '0;
      unplaced_bit <= '0;
      active       <= 1'b1;
    end else if (take) begin
      step <= step + 14'd1;
      if (stored && !item_placed) begin
        unplaced_bit <= unplaced_bit + 5'd1;
      end
      if (step == last_step(rate)) begin
        active <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // PLACEMENT CHECK
  // The forward walk must find a stored bit exactly for the placed steps.
  logic [4:0] period_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_step <= '0;
    end else if (start) begin
      period_step <= '0;
    end else if (take) begin
      assert (!stored || item_placed == !unplaced_pattern(rate)[period_step])
        else $error("iteration_readback: step %0d placed %0d against the pattern", step, item_placed);
      period_step <= (period_step + 5'd1 == pattern_period(rate)) ? 5'd0 : period_step + 5'd1;
    end
  end
`endif

endmodule
