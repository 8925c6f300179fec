  // SURVIVOR PROBE (not part of the sign-off bench, which may not reach inside dut)
  // Put inside scppm_decoder_tb by tools/survivor_probe.mk.

  // INNER CLOCK OUTSIDE ITS HALVES
  // The enable as the unmutated iteration control sets it: raised with the first
  // inner start of a codeword and with each later one, lowered by the tail two
  // cycles after the half completes. A clk_inner edge that it would stop is an
  // extra edge, and at every one the inner side must be idle.
  localparam logic [2:0] CONTROL_IDLE      = 3'd0;
  localparam logic [2:0] CONTROL_OUTER_RUN = 3'd4;

  logic inner_enable_expected = 1'b0;
  logic inner_edge_expected = 1'b0;
  bit   inner_rose = 1'b0;
  int   inner_extra_edges = 0;
  int   inner_missing_edges = 0;
  int   inner_busy_extra = 0;

  always @(posedge dut.clk_dec or negedge dut.rst_n) begin
    if (!dut.rst_n) begin
      inner_enable_expected <= 1'b0;
    end else begin
      if (dut.u_iteration_control.state == CONTROL_IDLE && dut.u_iteration_control.cw_loaded) begin
        inner_enable_expected <= 1'b1;
      end else if (dut.u_iteration_control.state == CONTROL_OUTER_RUN && dut.u_iteration_control.outer_complete
                   && dut.u_iteration_control.decisions_finished && !dut.u_iteration_control.output_iteration) begin
        inner_enable_expected <= 1'b1;
      end else if (dut.u_iteration_control.inner_tail == 2'd1) begin
        inner_enable_expected <= 1'b0;
      end
    end
  end

  always @(posedge dut.clk_inner) begin
    inner_rose = 1'b1;
  end

  function automatic bit inner_side_idle();
    return dut.u_inner_decoder.busy === 1'b0
        && {dut.u_inner_decoder.fwd_slot_full, dut.u_inner_decoder.fwd_prior_full,
            dut.u_inner_decoder.bwd_slot_full, dut.u_inner_decoder.bwd_prior_full} === 4'd0
        && {dut.u_inner_decoder.metric_we, dut.u_inner_decoder.edge_rd_request,
            dut.u_inner_decoder.edge_wr_request} === 3'd0
        && dut.u_inner_decoder.in_flight === '0
        && dut.u_interleaver.u_inner_forward.active === 1'b0
        && dut.u_interleaver.u_inner_forward.word_valid === '0
        && dut.u_interleaver.u_inner_forward.pending === '0
        && dut.u_interleaver.u_inner_forward.in_flight_0 === '0
        && dut.u_interleaver.u_inner_forward.in_flight_1 === '0
        && dut.u_interleaver.u_inner_forward.u_queue.count === '0
        && dut.u_interleaver.u_inner_backward.active === 1'b0
        && dut.u_interleaver.u_inner_backward.word_valid === '0
        && dut.u_interleaver.u_inner_backward.pending === '0
        && dut.u_interleaver.u_inner_backward.in_flight_0 === '0
        && dut.u_interleaver.u_inner_backward.in_flight_1 === '0
        && dut.u_interleaver.u_inner_backward.u_queue.count === '0
        && dut.u_interleaver.u_inner_writer.active === 1'b0;
  endfunction

  // The gate's latch is open while clk_dec is low, so the enable held at a falling
  // edge decides the next rising edge; every edge passes in reset.
  always @(negedge dut.clk_dec) begin
    if (dut.rst_n === 1'b1) begin
      if (inner_rose && !inner_edge_expected) begin
        inner_extra_edges++;
        if (!inner_side_idle()) begin
          inner_busy_extra++;
        end
      end
      if (!inner_rose && inner_edge_expected) begin
        inner_missing_edges++;
      end
    end
    inner_rose = 1'b0;
    inner_edge_expected = inner_enable_expected | ~dut.rst_n;
  end

  // MAX* DIFFERENCES
  // The largest magnitude of the 10-bit difference d of the forward and the
  // backward loops in every cycle that steps their recursion, and the steps of
  // the backward recursion's first loop with d from 504 to 511.
  int max_star_forward = 0;
  int max_star_backward = 0;
  int max_star_near_top = 0;

  function automatic int magnitude(input logic [9:0] value);
    return value[9] ? 1024 - int'(value) : int'(value);
  endfunction

  always @(posedge dut.clk_inner) begin
    if (dut.rst_n === 1'b1) begin
      if (dut.u_inner_decoder.u_forward.r6_valid === 1'b1) begin
        if (magnitude(dut.u_inner_decoder.u_forward.u_step0.difference) > max_star_forward)
          max_star_forward = magnitude(dut.u_inner_decoder.u_forward.u_step0.difference);
        if (magnitude(dut.u_inner_decoder.u_forward.u_step1.difference) > max_star_forward)
          max_star_forward = magnitude(dut.u_inner_decoder.u_forward.u_step1.difference);
      end
      if (dut.u_inner_decoder.u_backward.r6_valid === 1'b1) begin
        if (magnitude(dut.u_inner_decoder.u_backward.u_step0.difference) > max_star_backward)
          max_star_backward = magnitude(dut.u_inner_decoder.u_backward.u_step0.difference);
        if (magnitude(dut.u_inner_decoder.u_backward.u_step1.difference) > max_star_backward)
          max_star_backward = magnitude(dut.u_inner_decoder.u_backward.u_step1.difference);
        if (dut.u_inner_decoder.u_backward.u_step0.difference[9:3] === 7'b0111111) begin
          max_star_near_top++;
        end
      end
    end
  end

  // EXTRINSIC STEPS' WINDOW
  // The window as counted here from each outer start, against the register at every
  // intake, which is where last reads it, and the cycles in which the register
  // holds anything but zero before the first outer start after a reset.
  int  window_count = 0;
  bit  window_started = 1'b0;
  int  window_reads = 0;
  int  window_mismatch = 0;
  int  window_unset = 0;

  always @(posedge dut.clk_dec) begin
    if (dut.rst_n !== 1'b1) begin
      window_count <= 0;
      window_started <= 1'b0;
    end else if (dut.u_interleaver.outer_start) begin
      window_count <= 0;
      window_started <= 1'b1;
    end else begin
      if (!window_started && dut.u_interleaver.u_ext_steps.window !== 7'd0) begin
        window_unset++;
      end
      if (dut.u_interleaver.ext_intake === 1'b1) begin
        window_reads++;
        if (dut.u_interleaver.u_ext_steps.window !== 7'(window_count)) begin
          window_mismatch++;
        end
        if (dut.u_interleaver.u_ext_steps.position == 7'd0) begin
          window_count <= window_count + 1;
        end
      end
    end
  end

  // MERGE TABLES
  // Takes (a merge into another entry of the head's word), loads, loads in a cycle
  // with a merge, loads into an entry already marked loaded, and merges of an entry
  // not marked loaded, by table. Table 2's takes due at entry 5 are also counted
  // apart, in decoding outer halves and in output ones, whose writes are never read.
  // They are formed here from the table's signals, so a copy that drops them still
  // counts them.
  int table2_decode_entry5 = 0;
  int table2_output_entry5 = 0;
  int table_takes [5];
  int table_loads [5];
  int table_load_merge [5];
  int table_late_loads [5];
  int table_merge_unmarked [5];

  for (genvar b = 0; b < 5; b++) begin : g_survivor_table
    initial begin
      table_takes[b] = 0;
      table_loads[b] = 0;
      table_load_merge[b] = 0;
      table_late_loads[b] = 0;
      table_merge_unmarked[b] = 0;
    end

    always @(posedge dut.u_interleaver.clk) begin
      if (dut.u_interleaver.g_table[b].u_table.rst_n === 1'b1 && dut.u_interleaver.g_table[b].u_table.clear === 1'b0) begin
        table_takes[b] += $countones(dut.u_interleaver.g_table[b].u_table.takes_merge);
        if (b == 2 && dut.u_interleaver.g_table[b].u_table.merge === 1'b1
            && dut.u_interleaver.g_table[b].u_table.entry_valid[5] === 1'b1
            && dut.u_interleaver.g_table[b].u_table.head_same_word[5] === 1'b1
            && dut.u_interleaver.g_table[b].u_table.head != 3'd5) begin
          if (dut.u_iteration_control.output_iteration === 1'b1) begin
            table2_output_entry5++;
          end else begin
            table2_decode_entry5++;
          end
        end
        if (dut.u_interleaver.g_table[b].u_table.load === 1'b1) begin
          table_loads[b]++;
          if (dut.u_interleaver.g_table[b].u_table.merge === 1'b1) begin
            table_load_merge[b]++;
          end
          if (dut.u_interleaver.g_table[b].u_table.entry_loaded[dut.u_interleaver.g_table[b].u_table.load_pointer] !== 1'b0) begin
            table_late_loads[b]++;
          end
        end
        if (dut.u_interleaver.g_table[b].u_table.merge === 1'b1 && dut.u_interleaver.g_table[b].u_table.head_ready !== 1'b1) begin
          table_merge_unmarked[b]++;
        end
      end
    end
  end

  // SIGNATURES
  // Every output port at every clk_dec and HCLK edge, and every access that
  // reaches an SRAM macro's pins at every clk_dec edge.
  bit [63:0] dec_signature = 64'd0;
  bit [63:0] ahb_signature = 64'd0;
  bit [63:0] sram_signature = 64'd0;

  function automatic bit [63:0] fold_ports(input bit [63:0] signature);
    return {signature[62:0], signature[63]}
         ^ {m_data, HRDATA}
         ^ {57'd0, m_valid, m_last, m_error, s_ready, irq, HREADYOUT, HRESP};
  endfunction

  function automatic bit [63:0] fold_access(input bit [63:0] signature, input logic cs, input logic we,
                                            input logic [8:0] address, input logic [31:0] data);
    if (cs !== 1'b1) begin
      return {signature[62:0], signature[63]};
    end
    return {signature[62:0], signature[63]} ^ {22'd0, we, address, (we === 1'b1) ? data : 32'd0};
  endfunction

  always @(posedge clk_dec) begin
    bit [63:0] folded;
    dec_signature <= fold_ports(dec_signature);
    folded = sram_signature;
    folded = fold_access(folded, dut.u_slot_ram0.macro_cs0, dut.u_slot_ram0.macro_we0, dut.u_slot_ram0.macro_addr0, dut.u_slot_ram0.macro_din0);
    folded = fold_access(folded, dut.u_slot_ram1.macro_cs0, dut.u_slot_ram1.macro_we0, dut.u_slot_ram1.macro_addr0, dut.u_slot_ram1.macro_din0);
    folded = fold_access(folded, dut.u_slot_ram2.macro_cs0, dut.u_slot_ram2.macro_we0, dut.u_slot_ram2.macro_addr0, dut.u_slot_ram2.macro_din0);
    folded = fold_access(folded, dut.u_slot_ram3.macro_cs0, dut.u_slot_ram3.macro_we0, dut.u_slot_ram3.macro_addr0, dut.u_slot_ram3.macro_din0);
    folded = fold_access(folded, dut.u_ext_ram0.macro_cs0, dut.u_ext_ram0.macro_we0, dut.u_ext_ram0.macro_addr0, dut.u_ext_ram0.macro_din0);
    folded = fold_access(folded, dut.u_ext_ram1.macro_cs0, dut.u_ext_ram1.macro_we0, dut.u_ext_ram1.macro_addr0, dut.u_ext_ram1.macro_din0);
    folded = fold_access(folded, dut.u_ext_ram2.macro_cs0, dut.u_ext_ram2.macro_we0, dut.u_ext_ram2.macro_addr0, dut.u_ext_ram2.macro_din0);
    folded = fold_access(folded, dut.u_ext_ram3.macro_cs0, dut.u_ext_ram3.macro_we0, dut.u_ext_ram3.macro_addr0, dut.u_ext_ram3.macro_din0);
    folded = fold_access(folded, dut.u_ext_ram4.macro_cs0, dut.u_ext_ram4.macro_we0, dut.u_ext_ram4.macro_addr0, dut.u_ext_ram4.macro_din0);
    folded = fold_access(folded, dut.u_metric_ram.macro_cs0, dut.u_metric_ram.macro_we0, {1'b0, dut.u_metric_ram.macro_addr0}, dut.u_metric_ram.macro_din0);
    folded = fold_access(folded, dut.u_ext_ram0.macro_cs1, 1'b0, dut.u_ext_ram0.macro_addr1, 32'd0);
    folded = fold_access(folded, dut.u_ext_ram1.macro_cs1, 1'b0, dut.u_ext_ram1.macro_addr1, 32'd0);
    folded = fold_access(folded, dut.u_ext_ram2.macro_cs1, 1'b0, dut.u_ext_ram2.macro_addr1, 32'd0);
    folded = fold_access(folded, dut.u_ext_ram3.macro_cs1, 1'b0, dut.u_ext_ram3.macro_addr1, 32'd0);
    folded = fold_access(folded, dut.u_ext_ram4.macro_cs1, 1'b0, dut.u_ext_ram4.macro_addr1, 32'd0);
    folded = fold_access(folded, dut.u_metric_ram.macro_cs1, 1'b0, {1'b0, dut.u_metric_ram.macro_addr1}, 32'd0);
    sram_signature <= folded;
  end

  always @(posedge HCLK) begin
    ahb_signature <= fold_ports(ahb_signature);
  end

  final begin
    $display("SURVIVOR PROBE inner_extra_edges %0d inner_missing_edges %0d inner_busy_extra %0d max_star_forward %0d max_star_backward %0d max_star_near_top %0d window_reads %0d window_mismatch %0d window_unset %0d table1_takes %0d table1_loads %0d table1_load_merge %0d table1_late_loads %0d table1_merge_unmarked %0d table2_takes %0d table2_decode_entry5 %0d table2_output_entry5 %0d signatures %016h %016h %016h",
             inner_extra_edges, inner_missing_edges, inner_busy_extra, max_star_forward, max_star_backward, max_star_near_top,
             window_reads, window_mismatch, window_unset, table_takes[1], table_loads[1], table_load_merge[1],
             table_late_loads[1], table_merge_unmarked[1], table_takes[2], table2_decode_entry5, table2_output_entry5, dec_signature, ahb_signature, sram_signature);
  end
