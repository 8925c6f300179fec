// Clock and chip select of one SRAM port at its macro pins, against the port gate's rules for accesses and reset.
module port_gate_monitor #(
  parameter string GATE = ""
) (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic chip_select_n,
  input logic port_clk
);

  int after_access = 0;
  int after_access_missed = 0;
  int in_reset = 0;
  int in_reset_missed = 0;
  int outside_reset = 0;
  int outside_reset_passed = 0;
  realtime first_access_miss = -1;
  realtime first_reset_miss = -1;
  realtime first_outside_pass = -1;

  logic port_rose = 1'b0;
  logic selected = 1'b0;
  logic follows_access = 1'b0;
  logic edge_in_reset = 1'b0;
  logic edge_outside_reset = 1'b0;

  // The pin rises at an edge exactly when the gate's latched enable is high, and an
  // unknown enable gives an unknown pin, which is not counted as passing.
  always @(posedge port_clk) begin
    if (port_clk === 1'b1) begin
      port_rose = 1'b1;
    end
  end

  // EDGE CONDITIONS
  always @(posedge clk) begin
    follows_access = selected;
    selected = (chip_select_n === 1'b0);
    edge_in_reset = (rst_n === 1'b0);
    edge_outside_reset = (rst_n === 1'b1) && (test_enable === 1'b0);
  end

  // VERDICT AT THE FALLING EDGE
  // The pin rises in the same time step as clk_dec, so its rise is read half a cycle
  // later, where no race with the edge is possible.
  always @(negedge clk) begin
    if (follows_access) begin
      after_access++;
      assert (port_rose)
        else begin
          after_access_missed++;
          if (first_access_miss < 0) first_access_miss = $realtime;
        end
    end
    if (edge_in_reset) begin
      in_reset++;
      assert (port_rose)
        else begin
          in_reset_missed++;
          if (first_reset_miss < 0) first_reset_miss = $realtime;
        end
    end
    if (edge_outside_reset) begin
      outside_reset++;
      if (port_rose) begin
        outside_reset_passed++;
        if (first_outside_pass < 0) first_outside_pass = $realtime;
      end
    end
    port_rose = 1'b0;
  end

  function automatic string parent(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  final begin
    $display("GATE PORT %s.%s after_access %0d missed %0d first_miss %.1f in_reset %0d missed %0d first_miss %.1f outside_reset %0d passed %0d first_pass %.1f",
             parent($sformatf("%m")), GATE, after_access, after_access_missed, first_access_miss,
             in_reset, in_reset_missed, first_reset_miss, outside_reset, outside_reset_passed, first_outside_pass);
  end

endmodule
