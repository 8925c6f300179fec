  // MERGE TABLE 2 FORCE AND EXTRINSIC WRITE LOG
  localparam int LOG_BANKS = 5;

  int          write_log;
  int          force_takes_merge = 0;
  int          bank_writes [LOG_BANKS];
  logic [LOG_BANKS-1:0] bank_clock;
  logic [LOG_BANKS-1:0] bank_write;
  logic [8:0]  bank_address [LOG_BANKS];
  logic [31:0] bank_data [LOG_BANKS];

  initial begin
    string path;

    if (!$value$plusargs("write_log=%s", path)) begin
      $fatal(1, "merge force: no +write_log=FILE");
    end
    write_log = $fopen(path, "w");
    if (write_log == 0) begin
      $fatal(1, "merge force: cannot open %s", path);
    end
    void'($value$plusargs("force_takes_merge=%d", force_takes_merge));
    if (force_takes_merge != 0) begin
      force dut.u_interleaver.g_table[2].u_table.takes_merge = '0;
    end
    $display("MERGE FORCE takes_merge of table 2 %s", (force_takes_merge != 0) ? "forced to 0" : "free");
  end

  // PORT 0 OF EACH EXTRINSIC BANK
  assign bank_clock[0] = dut.u_ext_ram0.clk;
  assign bank_write[0] = dut.u_ext_ram0.cs0 & dut.u_ext_ram0.we0;
  assign bank_address[0] = dut.u_ext_ram0.addr0;
  assign bank_data[0] = dut.u_ext_ram0.wdata0;

  assign bank_clock[1] = dut.u_ext_ram1.clk;
  assign bank_write[1] = dut.u_ext_ram1.cs0 & dut.u_ext_ram1.we0;
  assign bank_address[1] = dut.u_ext_ram1.addr0;
  assign bank_data[1] = dut.u_ext_ram1.wdata0;

  assign bank_clock[2] = dut.u_ext_ram2.clk;
  assign bank_write[2] = dut.u_ext_ram2.cs0 & dut.u_ext_ram2.we0;
  assign bank_address[2] = dut.u_ext_ram2.addr0;
  assign bank_data[2] = dut.u_ext_ram2.wdata0;

  assign bank_clock[3] = dut.u_ext_ram3.clk;
  assign bank_write[3] = dut.u_ext_ram3.cs0 & dut.u_ext_ram3.we0;
  assign bank_address[3] = dut.u_ext_ram3.addr0;
  assign bank_data[3] = dut.u_ext_ram3.wdata0;

  assign bank_clock[4] = dut.u_ext_ram4.clk;
  assign bank_write[4] = dut.u_ext_ram4.cs0 & dut.u_ext_ram4.we0;
  assign bank_address[4] = dut.u_ext_ram4.addr0;
  assign bank_data[4] = dut.u_ext_ram4.wdata0;

  // WRITE LOG
  // One line a write: bank, write index within the bank, address, data.
  for (genvar b = 0; b < LOG_BANKS; b++) begin : g_write_log
    always @(posedge bank_clock[b]) begin
      if (bank_write[b] === 1'b1) begin
        $fdisplay(write_log, "%0d %0d %0d %h", b, bank_writes[b], bank_address[b], bank_data[b]);
        bank_writes[b]++;
      end else if (bank_write[b] !== 1'b0 && checks_armed) begin
        $error("merge force: bank %0d write enable unknown", b);
      end
    end
  end

  // TAKES OF TABLE 2
  // A take is a merge into another entry of the head's word. The same term is
  // formed here from the table's own signals, so a forced run counts the takes
  // that the force removed.
  int table_takes = 0;
  int table_takes_due = 0;

  always @(posedge dut.u_interleaver.clk) begin
    if (dut.u_interleaver.g_table[2].u_table.rst_n && !dut.u_interleaver.g_table[2].u_table.clear) begin
      table_takes += $countones(dut.u_interleaver.g_table[2].u_table.takes_merge);
      for (int j = 0; j < $bits(dut.u_interleaver.g_table[2].u_table.entry_valid); j++) begin
        if (dut.u_interleaver.g_table[2].u_table.merge
            && dut.u_interleaver.g_table[2].u_table.entry_valid[j]
            && dut.u_interleaver.g_table[2].u_table.head_same_word[j]
            && j != int'(dut.u_interleaver.g_table[2].u_table.head)) begin
          table_takes_due++;
        end
      end
    end
  end

  // REPORT
  final begin
    int total;

    total = 0;
    for (int b = 0; b < LOG_BANKS; b++) begin
      total += bank_writes[b];
    end
    $fdisplay(write_log, "end %0d", total);
    $fclose(write_log);
    $display("MERGE FORCE writes %0d takes %0d takes_due %0d", total, table_takes, table_takes_due);
  end
