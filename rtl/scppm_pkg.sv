// Shared constants and arithmetic of the SCPPM decoder.
package scppm_pkg;

  // CODE
  localparam int CODED_BITS = 15120;
  localparam int INNER_WINDOWS = 63;
  localparam int OUTER_WINDOW_STEPS = 128;
  localparam int EDGE_BASE_WORD = 1920;
  localparam int OUTER_EDGE_INDEX = 21;          // outer edge w is edge word 21 + w

  // CONFIGURATION WORD
  // {weight[5:0], iter_max_minus_one[3:0], rate[1:0], ppm[1:0]}
  localparam int CONFIG_BITS = 14;

  typedef enum logic [1:0] {
    PPM4  = 2'd0,
    PPM8  = 2'd1,
    PPM16 = 2'd2
  } ppm_code_t;

  typedef enum logic [1:0] {
    RATE_1_3 = 2'd0,
    RATE_1_2 = 2'd1,
    RATE_2_3 = 2'd2
  } rate_code_t;

  // METRIC ARITHMETIC
  localparam logic [9:0] METRIC_FAR = 10'h380;   // -128, start value of an excluded state

  // max* correction, indexed by the clipped magnitude of the difference
  function automatic logic [1:0] max_star_correction(input logic [9:0] difference);
    logic [9:0] magnitude;
    magnitude = difference[9] ? (~difference + 10'd1) : difference;
    if (magnitude >= 10'd8) begin
      return 2'd0;
    end
    case (magnitude[2:0])
      3'd0: return 2'd3;
      3'd1: return 2'd2;
      3'd2: return 2'd2;
      3'd3: return 2'd2;
      default: return 2'd1;
    endcase
  endfunction

  // larger of two modulo metrics, by the sign of the difference
  function automatic logic [9:0] metric_max(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return difference[9] ? b : a;
  endfunction

  function automatic logic [9:0] metric_max_star(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] difference;
    difference = a - b;
    return (difference[9] ? b : a) + {8'd0, max_star_correction(difference)};
  endfunction

  // extrinsic: signed 10-bit difference less the 5-bit prior, saturated to +-15
  function automatic logic [4:0] extrinsic_value(input logic [9:0] difference, input logic [4:0] prior);
    logic signed [11:0] value;
    value = $signed({{2{difference[9]}}, difference}) - $signed({{7{prior[4]}}, prior});
    if (value > 12'sd15) begin
      return 5'd15;
    end
    if (value < -12'sd15) begin
      return 5'h11;
    end
    return value[4:0];
  endfunction

endpackage
