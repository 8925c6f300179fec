  // PRIOR MASK PROBE (not part of the sign-off bench, which may not reach inside dut)
  // Put inside scppm_decoder_tb by tools/prior_probe.mk.

  // PPM-8 PRIOR TAKES
  // Every prior that the inner decoder takes while it holds PPM-8 is counted, and
  // so is every one whose fourth entry (bits 19:15, cleared by the PPM-8 mask) is
  // not zero before the mask.
  int prior_takes_ppm8 = 0;
  int prior_fourth_nonzero = 0;
  int symbol_size_mismatch = 0;

  always @(posedge dut.clk_inner) begin
    if (dut.rst_n && dut.u_inner_decoder.ppm_held == 2'd1) begin
      if (dut.u_inner_decoder.fwd_prior_valid && dut.u_inner_decoder.fwd_prior_ready) begin
        prior_takes_ppm8++;
        if (dut.u_inner_decoder.fwd_prior[19:15] !== 5'd0) begin
          prior_fourth_nonzero++;
        end
      end
      if (dut.u_inner_decoder.bwd_prior_valid && dut.u_inner_decoder.bwd_prior_ready) begin
        prior_takes_ppm8++;
        if (dut.u_inner_decoder.bwd_prior[19:15] !== 5'd0) begin
          prior_fourth_nonzero++;
        end
      end
    end
  end

  // SYMBOL SIZE AGAINST THE HELD FORMAT
  // The readers build each prior from the interleaver's symbol size, and the mask
  // follows the inner decoder's held format. Both load at the inner start, so
  // PPM-8 must pair with three bits a symbol in every cycle out of reset.
  always @(posedge dut.clk_dec) begin
    if (dut.rst_n && ((dut.u_inner_decoder.ppm_held == 2'd1) != (dut.u_interleaver.symbol_bits == 3'd3))) begin
      symbol_size_mismatch++;
    end
  end

  // PORT SIGNATURES
  // Every output port folded in at every clk_dec edge and at every HCLK edge, so
  // that two copies of the RTL can be compared port for port over a whole run.
  bit [63:0] dec_signature = 64'd0;
  bit [63:0] ahb_signature = 64'd0;

  function automatic bit [63:0] fold_ports(input bit [63:0] signature);
    return {signature[62:0], signature[63]}
         ^ {m_data, HRDATA}
         ^ {57'd0, m_valid, m_last, m_error, s_ready, irq, HREADYOUT, HRESP};
  endfunction

  always @(posedge clk_dec) begin
    dec_signature <= fold_ports(dec_signature);
  end

  always @(posedge HCLK) begin
    ahb_signature <= fold_ports(ahb_signature);
  end

  final begin
    $display("PRIOR PROBE ppm8_takes %0d fourth_nonzero %0d size_mismatch %0d signatures %016h %016h",
             prior_takes_ppm8, prior_fourth_nonzero, symbol_size_mismatch, dec_signature, ahb_signature);
  end
