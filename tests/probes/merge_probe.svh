  // MERGE TABLE PROBE
  // Events that can change a merged word are also kept by rate and by kind of outer
  // half, because the words written in the output iteration are never read again.
  localparam int PROBE_TABLES = 5;
  localparam int PROBE_DEPTH = 6;
  localparam string PROBE_RATES [3] = '{"1/3", "1/2", "2/3"};
  localparam string PROBE_HALVES [2] = '{"decode", "output"};

  int probe_cycle = 0;
  int probe_steps = 0;
  int probe_halves [3][2];

  int probe_allocations [PROBE_TABLES];
  int probe_most_valid [PROBE_TABLES];
  int probe_merges [PROBE_TABLES];
  int probe_residency_least [PROBE_TABLES];
  int probe_residency_largest [PROBE_TABLES];
  int probe_takes [PROBE_TABLES];
  int probe_takes_unloaded [PROBE_TABLES];
  int probe_loads_dropped [PROBE_TABLES];
  int probe_load_with_merge [PROBE_TABLES];

  int probe_half_takes [PROBE_TABLES][3][2];
  int probe_half_takes_changed [PROBE_TABLES][3][2];
  int probe_half_takes_unloaded [PROBE_TABLES][3][2];
  int probe_half_loads_dropped [PROBE_TABLES][3][2];
  int probe_half_residency [PROBE_TABLES][3][2];
  int probe_half_steps [PROBE_TABLES][3][2];

  logic [1:0] probe_rate;
  logic       probe_output;
  assign probe_rate = dut.u_interleaver.rate;
  assign probe_output = dut.u_iteration_control.output_iteration;

  initial begin
    if ($bits(dut.u_interleaver.g_table[0].u_table.entry_valid) != PROBE_DEPTH) begin
      $error("merge probe: the tables are not %0d entries deep", PROBE_DEPTH);
    end
  end

  // CYCLES, STEPS AND HALVES
  // The counters move after the edge, so the table processes read the same values whatever their order.
  always @(posedge dut.u_interleaver.clk) begin
    if (dut.u_interleaver.rst_n) begin
      probe_cycle <= probe_cycle + 1;
      if (dut.u_interleaver.backward_issue) begin
        probe_steps <= probe_steps + 1;
      end
      if (dut.u_interleaver.outer_start) begin
        if (probe_rate > 2'd2) begin
          $error("merge probe: outer half started with rate code %0d", probe_rate);
        end else begin
          probe_halves[probe_rate][probe_output]++;
        end
      end
    end
  end

  // TABLE EVENTS
  for (genvar b = 0; b < PROBE_TABLES; b++) begin : g_merge_probe
    logic                   rst_n;
    logic                   clear;
    logic                   allocate;
    logic                   load;
    logic                   merge;
    logic [PROBE_DEPTH-1:0] entry_valid;
    logic [PROBE_DEPTH-1:0] entry_loaded;
    logic [PROBE_DEPTH-1:0] takes_merge;
    logic [2:0]             tail;
    logic [2:0]             head;
    logic [2:0]             load_pointer;
    logic [2:0]             head_slot;
    logic [29:0]            head_word;
    logic [4:0]             merge_value;

    assign rst_n = dut.u_interleaver.g_table[b].u_table.rst_n;
    assign clear = dut.u_interleaver.g_table[b].u_table.clear;
    assign allocate = dut.u_interleaver.g_table[b].u_table.allocate;
    assign load = dut.u_interleaver.g_table[b].u_table.load;
    assign merge = dut.u_interleaver.g_table[b].u_table.merge;
    assign entry_valid = dut.u_interleaver.g_table[b].u_table.entry_valid;
    assign entry_loaded = dut.u_interleaver.g_table[b].u_table.entry_loaded;
    assign takes_merge = dut.u_interleaver.g_table[b].u_table.takes_merge;
    assign tail = dut.u_interleaver.g_table[b].u_table.tail;
    assign head = dut.u_interleaver.g_table[b].u_table.head;
    assign load_pointer = dut.u_interleaver.g_table[b].u_table.load_pointer;
    assign head_slot = dut.u_interleaver.g_table[b].u_table.head_slot;
    assign head_word = dut.u_interleaver.g_table[b].u_table.head_word;
    assign merge_value = dut.u_interleaver.g_table[b].u_table.merge_value;

    int allocated_cycle [PROBE_DEPTH];
    int allocated_step [PROBE_DEPTH];
    int residency;
    int steps;
    int takes;

    always @(posedge dut.u_interleaver.clk) begin
      if (rst_n && !clear) begin
        if ($isunknown({allocate, load, merge, entry_valid, entry_loaded, takes_merge})) begin
          $error("merge probe: table %0d has an unknown control signal", b);
        end
        if ($countones(entry_valid) > probe_most_valid[b]) begin
          probe_most_valid[b] = $countones(entry_valid);
        end

        if (allocate) begin
          probe_allocations[b]++;
          allocated_cycle[tail] = probe_cycle;
          allocated_step[tail] = probe_steps;
        end

        // residency from the merge read to the merged write
        if (merge) begin
          residency = probe_cycle - allocated_cycle[head];
          steps = probe_steps - allocated_step[head] - 1;
          probe_merges[b]++;
          if (probe_merges[b] == 1 || residency < probe_residency_least[b]) begin
            probe_residency_least[b] = residency;
          end
          if (residency > probe_residency_largest[b]) begin
            probe_residency_largest[b] = residency;
          end
          if (residency > probe_half_residency[b][probe_rate][probe_output]) begin
            probe_half_residency[b][probe_rate][probe_output] = residency;
          end
          if (steps > probe_half_steps[b][probe_rate][probe_output]) begin
            probe_half_steps[b][probe_rate][probe_output] = steps;
          end
        end

        // merges into the other entries of the head's word
        takes = $countones(takes_merge);
        probe_takes[b] += takes;
        probe_takes_unloaded[b] += $countones(takes_merge & ~entry_loaded);
        probe_half_takes[b][probe_rate][probe_output] += takes;
        probe_half_takes_unloaded[b][probe_rate][probe_output] += $countones(takes_merge & ~entry_loaded);
        if (merge_value != head_word[head_slot * 5 +: 5]) begin
          probe_half_takes_changed[b][probe_rate][probe_output] += takes;
        end

        // read data that arrive after a merge into their entry
        if (load && entry_loaded[load_pointer]) begin
          probe_loads_dropped[b]++;
          probe_half_loads_dropped[b][probe_rate][probe_output]++;
        end
        if (load && merge) begin
          probe_load_with_merge[b]++;
        end
      end
    end
  end

  // REPORT
  final begin
    for (int b = 0; b < PROBE_TABLES; b++) begin
      $display("MERGE PROBE table %0d allocations %0d most_valid %0d residency_least %0d residency_largest %0d takes_merge %0d takes_unloaded %0d loads_dropped %0d load_with_merge %0d",
               b, probe_allocations[b], probe_most_valid[b], probe_residency_least[b], probe_residency_largest[b],
               probe_takes[b], probe_takes_unloaded[b], probe_loads_dropped[b], probe_load_with_merge[b]);
    end
    for (int r = 0; r < 3; r++) begin
      for (int k = 0; k < 2; k++) begin
        if (probe_halves[r][k] > 0) begin
          $display("MERGE HALVES rate %s %s %0d", PROBE_RATES[r], PROBE_HALVES[k], probe_halves[r][k]);
          for (int b = 0; b < PROBE_TABLES; b++) begin
            $display("MERGE RATE table %0d rate %s %s residency_largest %0d steps_largest %0d takes_merge %0d takes_changed %0d takes_unloaded %0d loads_dropped %0d",
                     b, PROBE_RATES[r], PROBE_HALVES[k], probe_half_residency[b][r][k], probe_half_steps[b][r][k],
                     probe_half_takes[b][r][k], probe_half_takes_changed[b][r][k], probe_half_takes_unloaded[b][r][k],
                     probe_half_loads_dropped[b][r][k]);
          end
        end
      end
    end
  end
