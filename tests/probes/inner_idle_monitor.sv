// Value of one register of the inner side at each stop of its clock, against its reset value.
module inner_idle_monitor #(
  parameter string             REGISTER = "",
  parameter int                WIDTH = 1,
  parameter logic [WIDTH-1:0]  IDLE = '0
) (
  input logic             clk,
  input logic             unit_clk,
  input logic [WIDTH-1:0] value
);

  int stops = 0;
  int busy = 0;
  realtime first_busy = -1;
  logic [WIDTH-1:0] first_value = '0;

  logic unit_rose = 1'b0;
  logic passed_before = 1'b0;

  always @(posedge unit_clk) begin
    if (unit_clk === 1'b1) begin
      unit_rose = 1'b1;
    end
  end

  // The first edge that the gate stops leaves the value of the last edge that it
  // passed, which the register then keeps until the clock runs again.
  always @(negedge clk) begin
    if (passed_before && !unit_rose) begin
      stops++;
      assert (value === IDLE)
        else begin
          busy++;
          if (first_busy < 0) begin
            first_busy = $realtime;
            first_value = value;
          end
        end
    end
    passed_before = unit_rose;
    unit_rose = 1'b0;
  end

  function automatic string parent(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  final begin
    $display("GATE IDLE %s.%s stops %0d busy %0d first_busy %.1f value 'h%0h idle 'h%0h",
             parent($sformatf("%m")), REGISTER, stops, busy, first_busy, first_value, IDLE);
  end

endmodule
