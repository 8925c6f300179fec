// Memory test request from HCLK to clk_dec, with the bank mask held while it waits,
// and a waiting bit for a START that the crossing cannot take yet.
module ahb_memtest_crossing (
  // HCLK HALF
  input  logic       HCLK,
  input  logic       HRESETn,
  input  logic       start,              // a write of 1 to START
  input  logic [9:0] start_mask,
  output logic       taken,              // that write sets the request in this cycle
  output logic       queued,             // that write waits in the register file
  output logic       pending,
  output logic [9:0] mask_field,         // MASK as read, zero after a reset
  output logic [9:0] mask,

  // CLK_DEC HALF
  input  logic       clk_dec,
  input  logic       dec_rst_n,
  input  logic       acknowledge,
  output logic       request_seen
);

  logic       request;
  logic       waiting;
  logic       acknowledge_sync;
  logic       hand_over;
  logic       mask_valid;
  logic [9:0] mask_hold;

  // HCLK HALF
  // Every register of this half is reset by HRESETn alone. The clk_dec reset
  // reaches it only through the acknowledge, which it clears, so no decision
  // here samples a register that the other reset clears asynchronously.

  // The acknowledge synchronizer resets to 1, so that no request is set before
  // it has seen the acknowledge. A test that HRESETn alone left running still
  // holds the acknowledge, and a request set then would be dropped unserved.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (HCLK),
    .rst_n (HRESETn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // A START sets the request when the half can take it. One that meets the
  // acknowledge, or the first edges after HRESETn, where the acknowledge
  // synchronizer reads 1, waits in the register file and is handed over once
  // the synchronized acknowledge is low. Only a START that meets another one
  // pending is ignored, which PENDING shows.
  assign taken     = start & ~request & ~waiting & ~acknowledge_sync;
  assign queued    = start & ~request & ~waiting & acknowledge_sync;
  assign hand_over = waiting & ~request & ~acknowledge_sync;

  // A request is kept through the clk_dec domain's reset and served after it.
  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      request    <= 1'b0;
      mask_valid <= 1'b0;
    end else if (taken || hand_over) begin
      request    <= 1'b1;
      mask_valid <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge HCLK or negedge HRESETn) begin
    if (!HRESETn) begin
      waiting <= 1'b0;
    end else if (queued) begin
      waiting <= 1'b1;
    end else if (hand_over) begin
      waiting <= 1'b0;
    end
  end

  // The held mask has no reset. HRESETn, which clears the request, leaves
  // request_seen high for two more clk_dec edges, in which the test may still
  // take the mask, so the mask must not change then.
  always_ff @(posedge HCLK) begin
    if (taken || queued) begin
      mask_hold <= start_mask;
    end
  end

  assign pending    = request | waiting;
  assign mask_field = (mask_valid | waiting) ? mask_hold : 10'd0;
  assign mask       = mask_hold;

  // CLK_DEC HALF
  synchronizer u_request_sync (
    .clk   (clk_dec),
    .rst_n (dec_rst_n),
    .d     (request),
    .q     (request_seen)
  );

endmodule
