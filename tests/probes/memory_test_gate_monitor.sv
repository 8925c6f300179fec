// Clock of the memory test sequencer against its gate's rule, from the request through the claim and the test.
module memory_test_gate_monitor #(
  parameter string GATE = ""
) (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic request,
  input logic claim,
  input logic acknowledge,
  input logic unit_clk
);

  int claimed = 0;
  int claimed_stopped = 0;
  int waiting = 0;
  int waiting_stopped = 0;
  realtime first_claimed_stop = -1;
  realtime first_waiting_stop = -1;

  logic unit_rose = 1'b0;
  logic claimed_cycle = 1'b0;
  logic waiting_cycle = 1'b0;

  always @(posedge unit_clk) begin
    if (unit_clk === 1'b1) begin
      unit_rose = 1'b1;
    end
  end

  // VERDICT AT THE FALLING EDGE
  // The sequencer's state is read in the middle of a cycle, and the falling edge
  // of the next cycle tells whether the edge that ended it reached the sequencer.
  // A waiting cycle has the request or the acknowledge high outside the claim.
  always @(negedge clk) begin
    if (claimed_cycle) begin
      claimed++;
      if (!unit_rose) begin
        claimed_stopped++;
        if (first_claimed_stop < 0) first_claimed_stop = $realtime;
      end
    end
    if (waiting_cycle) begin
      waiting++;
      if (!unit_rose) begin
        waiting_stopped++;
        if (first_waiting_stop < 0) first_waiting_stop = $realtime;
      end
    end
    claimed_cycle = (rst_n === 1'b1) && (test_enable === 1'b0) && (claim === 1'b1);
    waiting_cycle = (rst_n === 1'b1) && (test_enable === 1'b0) && (claim === 1'b0)
                    && (request === 1'b1 || acknowledge === 1'b1);
    unit_rose = 1'b0;
  end

  function automatic string parent(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  final begin
    $display("GATE CLAIM %s.%s claimed %0d stopped %0d first_stop %.1f waiting %0d stopped %0d first_stop %.1f",
             parent(parent($sformatf("%m"))), GATE, claimed, claimed_stopped, first_claimed_stop,
             waiting, waiting_stopped, first_waiting_stop);
  end

endmodule
