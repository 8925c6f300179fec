// Decision reordering, CRC-32 check and packing of the output words.
module iteration_decisions
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  rate,
  input  logic        output_iteration,

  // DECISIONS, BACKWARD ORDER PER WINDOW
  input  logic        decision_valid,
  output logic        decision_ready,
  input  logic [13:0] decision_step,
  input  logic        decision_bit,

  // DATA OUTPUT
  output logic        m_valid,
  input  logic        m_ready,
  output logic [31:0] m_data,
  output logic        m_last,
  output logic        m_error,

  output logic        crc_pass,
  output logic        finished
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'h2004_4009;

  // Per rate: the last output word and the mask of its information bits, the
  // 16-step group that holds step K+31 and the mask of its steps up to K+31.
  function automatic logic [8:0] last_output_chunk(input logic [1:0] rate_code);
    case (rate_code)
      RATE_1_3: return 9'd156;
      RATE_1_2: return 9'd235;
      default:  return 9'd313;
    endcase
  endfunction

  function automatic logic [31:0] last_word_mask(input logic [1:0] rate_code);
    case (rate_code)
      RATE_1_3: return 32'h0000_3FFF;
      RATE_1_2: return 32'h0000_003F;
      default:  return 32'h3FFF_FFFF;
    endcase
  endfunction

  function automatic logic [9:0] crc_last_half(input logic [1:0] rate_code);
    case (rate_code)
      RATE_1_3: return 10'd314;
      RATE_1_2: return 10'd472;
      default:  return 10'd629;
    endcase
  endfunction

  function automatic logic [15:0] crc_last_mask(input logic [1:0] rate_code);
    case (rate_code)
      RATE_1_2: return 16'h003F;
      default:  return 16'h3FFF;
    endcase
  endfunction

  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [15:0] data);
    logic [31:0] value;
    logic        feedback;
    value = crc;
    for (int index = 0; index < 16; index++) begin
      feedback = value[31] ^ data[index];
      value    = {value[30:0], 1'b0} ^ (feedback ? CRC_POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // WINDOW BUFFERS
  // Window w fills buffer w mod 2 from its top step down and is complete when
  // its step 128w arrives.
  logic [127:0] window_bits [2];
  logic [1:0]   window_full;
  logic [1:0]   window_fill;
  logic [1:0]   window_release;
  logic         decision_take;

  assign decision_ready = ~window_full[decision_step[7]];
  assign decision_take  = decision_valid & decision_ready;

  always_ff @(posedge clk) begin
    if (decision_take) begin
      window_bits[decision_step[7]][decision_step[6:0]] <= decision_bit;
    end
  end

  always_comb begin
    window_fill = 2'd0;
    if (decision_take && decision_step[6:0] == 7'd0) begin
      window_fill[decision_step[7]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_full <= '0;
    end else if (start) begin
      window_full <= '0;
    end else begin
      window_full <= (window_full & ~window_release) | window_fill;
    end
  end

  // NATURAL ORDER READ AND CRC
  // A window is read 16 steps a cycle. Steps above K+31 in the last group are
  // masked to zero instead of skipped: trailing zeros keep a zero CRC at zero
  // and a nonzero one nonzero, because the generator has a constant term.
  logic [9:0]  read_half;        // group of 16 steps, 8 to a window
  logic [31:0] chunk;
  logic [15:0] half_bits;
  logic        final_half;
  logic        output_chunk;
  logic        half_read;
  logic [31:0] crc;
  logic        crc_done;
  logic        hold_valid;
  logic        hold_last;
  logic [31:0] hold_data;
  logic        hold_move;
  logic        last_sent;

  assign chunk        = window_bits[read_half[3]][32 * read_half[2:1] +: 32];
  assign half_bits    = read_half[0] ? chunk[31:16] : chunk[15:0];
  assign final_half   = (read_half == crc_last_half(rate));
  assign output_chunk = output_iteration & ~read_half[0] & (read_half[9:1] <= last_output_chunk(rate));
  assign half_read    = ~crc_done & window_full[read_half[3]] & ~(output_chunk & hold_valid);

  always_comb begin
    window_release = 2'd0;
    if (half_read && (final_half || read_half[2:0] == 3'd7)) begin
      window_release[read_half[3]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= '0;
      crc       <= '1;
      crc_done  <= 1'b0;
    end else if (start) begin
      read_half <= '0;
      crc       <= '1;
      crc_done  <= 1'b0;
    end else if (half_read) begin
      read_half <= read_half + 10'd1;
      crc       <= crc_bits(crc, final_half ? (half_bits & crc_last_mask(rate)) : half_bits);
      crc_done  <= final_half;
    end
  end

  assign crc_pass = (crc == 32'd0);

  // OUTPUT WORDS
  // The last word waits in the hold register until the CRC over steps K to
  // K+31 is known, because m_error goes with it.
  assign hold_move = hold_valid & (~hold_last | crc_done) & (~m_valid | m_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_last  <= 1'b0;
      hold_data  <= '0;
    end else if (start) begin
      hold_valid <= 1'b0;
      hold_last  <= 1'b0;
    end else if (half_read && output_chunk) begin
      hold_valid <= 1'b1;
      hold_last  <= (read_half[9:1] == last_output_chunk(rate));
      hold_data  <= (read_half[9:1] == last_output_chunk(rate)) ? (chunk & last_word_mask(rate)) : chunk;
    end else if (hold_move) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_data  <= '0;
      m_last  <= 1'b0;
      m_error <= 1'b0;
    end else if (hold_move) begin
      m_valid <= 1'b1;
      m_data  <= hold_data;
      m_last  <= hold_last;
      m_error <= hold_last & ~crc_pass;
    end else if (m_ready) begin
      m_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_sent <= 1'b0;
    end else if (start) begin
      last_sent <= 1'b0;
    end else if (m_valid && m_ready && m_last) begin
      last_sent <= 1'b1;
    end
  end

  assign finished = crc_done & (~output_iteration | last_sent);

  // ORDER CHECK
`ifndef SYNTHESIS
  function automatic logic [13:0] last_step(input logic [1:0] rate_code);
    case (rate_code)
      RATE_1_3: return 14'd5039;
      RATE_1_2: return 14'd7559;
      default:  return 14'd10079;
    endcase
  endfunction

  logic [13:0] expected_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_step <= '0;
    end else if (start) begin
      expected_step <= 14'd127;
    end else if (decision_take) begin
      assert (decision_step == expected_step)
        else $error("iteration_decisions: step %0d where %0d was due", decision_step, expected_step);
      if (decision_step[6:0] != 7'd0) begin
        expected_step <= decision_step - 14'd1;
      end else if (decision_step + 14'd255 > last_step(rate)) begin
        expected_step <= last_step(rate);
      end else begin
        expected_step <= decision_step + 14'd255;
      end
    end
  end
`endif

endmodule
