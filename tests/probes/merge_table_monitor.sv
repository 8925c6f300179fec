// Copy of each merge table on clk_dec, held against the gated table at every edge that its gate stops.
module merge_table_monitor #(
  parameter int TABLES = 5,
  parameter int DEPTH = 8
) (
  input logic clk,
  input logic rst_n
);

  function automatic string parent(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  for (genvar b = 0; b < TABLES; b++) begin : g_check
    int closed = 0;
    int changed = 0;
    realtime first_change = -1;
    string first_register = "-";
    string difference;
    logic table_rose = 1'b0;

    // COPY ON CLK_DEC
    // Fed from the table's own inputs, so after each edge it holds the value that
    // every register would take if the table's clock were not gated.
    interleaver_merge_table #(.DEPTH(DEPTH)) u_copy (
      .clk              (clk),
      .rst_n            (g_table[b].u_table.rst_n),
      .clear            (g_table[b].u_table.clear),
      .allocate         (g_table[b].u_table.allocate),
      .allocate_address (g_table[b].u_table.allocate_address),
      .allocate_slot    (g_table[b].u_table.allocate_slot),
      .load             (g_table[b].u_table.load),
      .load_word        (g_table[b].u_table.load_word),
      .merge            (g_table[b].u_table.merge),
      .merge_value      (g_table[b].u_table.merge_value),
      .merge_decision   (g_table[b].u_table.merge_decision),
      .full             (),
      .head_ready       (),
      .head_address     (),
      .head_slot        (),
      .merged_word      ()
    );

    always @(posedge g_table[b].u_table.clk) begin
      if (g_table[b].u_table.clk === 1'b1) begin
        table_rose = 1'b1;
      end
    end

    // COMPARE AFTER A STOPPED EDGE
    // The copy is not brought back after a difference, so the edges after the
    // first one can repeat it.
    always @(negedge clk) begin
      if (rst_n === 1'b1 && !table_rose) begin
        closed++;
        difference = "";
        if (difference == "" && u_copy.tail !== g_table[b].u_table.tail) difference = "tail";
        if (difference == "" && u_copy.load_pointer !== g_table[b].u_table.load_pointer) difference = "load_pointer";
        if (difference == "" && u_copy.head !== g_table[b].u_table.head) difference = "head";
        if (difference == "" && u_copy.count !== g_table[b].u_table.count) difference = "count";
        if (difference == "" && u_copy.entry_valid !== g_table[b].u_table.entry_valid) difference = "entry_valid";
        if (difference == "" && u_copy.entry_loaded !== g_table[b].u_table.entry_loaded) difference = "entry_loaded";
        for (int j = 0; j < DEPTH; j++) begin
          if (difference == "" && u_copy.entry_address[j] !== g_table[b].u_table.entry_address[j]) difference = $sformatf("entry_address[%0d]", j);
          if (difference == "" && u_copy.entry_slot[j] !== g_table[b].u_table.entry_slot[j]) difference = $sformatf("entry_slot[%0d]", j);
          if (difference == "" && u_copy.entry_word[j] !== g_table[b].u_table.entry_word[j]) difference = $sformatf("entry_word[%0d]", j);
          if (difference == "" && u_copy.same_word[j] !== g_table[b].u_table.same_word[j]) difference = $sformatf("same_word[%0d]", j);
        end
        assert (difference == "")
          else begin
            changed++;
            if (first_change < 0) begin
              first_change = $realtime;
              first_register = difference;
            end
          end
      end
      table_rose = 1'b0;
    end

    final begin
      $display("GATE TABLE %s.g_table[%0d].u_table_gate closed %0d changed %0d first_change %.1f register %s",
               parent(parent($sformatf("%m"))), b, closed, changed, first_change, first_register);
    end
  end

endmodule
