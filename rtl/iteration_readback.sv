// Read-back of a stored outer half: decisions in step order, output words and the CRC over them.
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

  // OUTPUT WORDS
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,

  output logic        crc_done,
  output logic        crc_pass
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h2004_4009;

  function automatic logic [13:0] last_information_step(input logic [1:0] rate_code);
    case (rate_code)
      RATE_1_3: return 14'd5005;
      RATE_1_2: return 14'd7525;
      default:  return 14'd10045;
    endcase
  endfunction

  function automatic logic [13:0] last_crc_step(input logic [1:0] rate_code);
    case (rate_code)
      RATE_1_3: return 14'd5037;
      RATE_1_2: return 14'd7557;
      default:  return 14'd10077;
    endcase
  endfunction

  // STEP INTAKE
  logic [13:0] step;
  logic [4:0]  unplaced_bit;
  logic        decision;
  logic        word_closes;
  logic        take;
  logic [31:0] crc;
  logic [30:0] collected;

  assign decision    = item_placed ? item_decision : word[unplaced_bit];
  assign word_closes = (step[4:0] == 5'd31) || (step == last_information_step(rate));
  assign take        = item_valid && !crc_done && (item_placed || word_valid)
                       && !(word_closes && step <= last_information_step(rate) && out_valid && !out_ready);
  assign item_ready  = take;
  assign word_next   = take && !item_placed && (unplaced_bit == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= '0;
      unplaced_bit <= '0;
      crc          <= '1;
      crc_done     <= 1'b0;
    end else if (start) begin
      step         <= '0;
      unplaced_bit <= '0;
      crc          <= '1;
      crc_done     <= 1'b0;
    end else if (take) begin
      step <= step + 14'd1;
      if (!item_placed) begin
        unplaced_bit <= unplaced_bit + 5'd1;
      end
      crc      <= {crc[30:0], 1'b0} ^ ((crc[31] ^ decision) ? CRC_POLYNOMIAL : 32'd0);
      crc_done <= (step == last_crc_step(rate));
    end
  end

  assign crc_pass = (crc == 32'd0);

  // OUTPUT WORDS
  // Decision t is bit t mod 32 of word t div 32, and the last word is zero
  // above K.
  always_ff @(posedge clk) begin
    if (take && !word_closes) begin
      collected[step[4:0]] <= decision;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_last  <= 1'b0;
    end else if (start) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (take && word_closes && step <= last_information_step(rate)) begin
      out_valid <= 1'b1;
      out_last  <= (step == last_information_step(rate));
      for (int index = 0; index < 32; index++) begin
        if (index < int'(step[4:0])) begin
          out_data[index] <= collected[index];
        end else if (index == int'(step[4:0])) begin
          out_data[index] <= decision;
        end else begin
          out_data[index] <= 1'b0;
        end
      end
    end else if (out_ready) begin
      out_valid <= 1'b0;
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
      assert (item_placed == !unplaced_pattern(rate)[period_step])
        else $error("iteration_readback: step %0d placed %0d against the pattern", step, item_placed);
      period_step <= (period_step + 5'd1 == pattern_period(rate)) ? 5'd0 : period_step + 5'd1;
    end
  end
`endif

endmodule
