  // SRAM PORT PROBE (not part of the sign-off bench, which may not reach inside dut)
  // Put inside scppm_decoder_tb by tools/sram_probe.mk: counts, after reset, the
  // clk_dec cycles in which each used SRAM port has its chip select high, and in which
  // each port's read-data register is loaded (a read issued two cycles before). One
  // line for each port, then the loader's gate enable as in the gate probe, the cycles
  // with either loader symbol stream running, and for each merge table of the
  // interleaver the cycles in which one of its registers can change (allocate, load,
  // merge or clear).
  int sram_probe_cycles = 0;
  int sram_probe_cs [16];
  int sram_probe_load [16];
  int sram_probe_loader_on = 0;
  int sram_probe_streams_on = 0;
  int sram_probe_table_work [5];
  logic [4:0] sram_probe_table_now;
  logic [15:0] sram_probe_cs_now;
  logic [15:0] sram_probe_load_now;

  string sram_probe_name [16] = '{
    "u_slot_ram0.port0", "u_slot_ram1.port0", "u_slot_ram2.port0", "u_slot_ram3.port0",
    "u_ext_ram0.port0", "u_ext_ram0.port1", "u_ext_ram1.port0", "u_ext_ram1.port1",
    "u_ext_ram2.port0", "u_ext_ram2.port1", "u_ext_ram3.port0", "u_ext_ram3.port1",
    "u_ext_ram4.port0", "u_ext_ram4.port1", "u_metric_ram.port0", "u_metric_ram.port1"
  };

  assign sram_probe_cs_now = {
    dut.u_metric_ram.cs1, dut.u_metric_ram.cs0,
    dut.u_ext_ram4.cs1, dut.u_ext_ram4.cs0, dut.u_ext_ram3.cs1, dut.u_ext_ram3.cs0,
    dut.u_ext_ram2.cs1, dut.u_ext_ram2.cs0, dut.u_ext_ram1.cs1, dut.u_ext_ram1.cs0,
    dut.u_ext_ram0.cs1, dut.u_ext_ram0.cs0,
    dut.u_slot_ram3.cs0, dut.u_slot_ram2.cs0, dut.u_slot_ram1.cs0, dut.u_slot_ram0.cs0
  };

  assign sram_probe_load_now = {
    dut.u_metric_ram.read1_pending, dut.u_metric_ram.read0_pending,
    dut.u_ext_ram4.read1_pending, dut.u_ext_ram4.read0_pending,
    dut.u_ext_ram3.read1_pending, dut.u_ext_ram3.read0_pending,
    dut.u_ext_ram2.read1_pending, dut.u_ext_ram2.read0_pending,
    dut.u_ext_ram1.read1_pending, dut.u_ext_ram1.read0_pending,
    dut.u_ext_ram0.read1_pending, dut.u_ext_ram0.read0_pending,
    dut.u_slot_ram3.read0_pending, dut.u_slot_ram2.read0_pending,
    dut.u_slot_ram1.read0_pending, dut.u_slot_ram0.read0_pending
  };

  for (genvar b = 0; b < 5; b++) begin : g_sram_probe_table
    assign sram_probe_table_now[b] = dut.u_interleaver.g_table[b].u_table.allocate
                                   | dut.u_interleaver.g_table[b].u_table.load
                                   | dut.u_interleaver.g_table[b].u_table.merge
                                   | dut.u_interleaver.g_table[b].u_table.clear;
  end

  initial begin
    for (int b = 0; b < 5; b++) sram_probe_table_work[b] = 0;
    for (int i = 0; i < 16; i++) begin
      sram_probe_cs[i] = 0;
      sram_probe_load[i] = 0;
    end
  end

  always @(posedge dut.clk_dec) begin
    if (dut.rst_n) begin
      sram_probe_cycles++;
      if (dut.u_loader_gate.enable) sram_probe_loader_on++;
      if (dut.u_slot_loader.fwd_running || dut.u_slot_loader.bwd_running) sram_probe_streams_on++;
      for (int b = 0; b < 5; b++) begin
        if (sram_probe_table_now[b] !== 1'b0) sram_probe_table_work[b]++;
      end
      for (int i = 0; i < 16; i++) begin
        if (sram_probe_cs_now[i] === 1'b1) sram_probe_cs[i]++;
        if (sram_probe_load_now[i] === 1'b1) sram_probe_load[i]++;
      end
    end
  end

  final begin
    for (int i = 0; i < 16; i++) begin
      $display("SRAM PROBE %s cycles %0d cs_high %0d read_loads %0d",
               sram_probe_name[i], sram_probe_cycles, sram_probe_cs[i], sram_probe_load[i]);
    end
    $display("SRAM PROBE loader_gate cycles %0d enable_high %0d", sram_probe_cycles, sram_probe_loader_on);
    $display("SRAM PROBE loader_streams cycles %0d running %0d", sram_probe_cycles, sram_probe_streams_on);
    for (int b = 0; b < 5; b++) begin
      $display("SRAM PROBE merge_table%0d cycles %0d work %0d", b, sram_probe_cycles, sram_probe_table_work[b]);
    end
  end
