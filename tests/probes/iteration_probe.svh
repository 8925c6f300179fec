  // ITERATION PROBE (not part of the sign-off bench, which may not reach inside dut)
  // Put inside scppm_decoder_tb by tools/iteration_probe.mk. Each half is timed from
  // the cycle of its start pulse to the cycle in which iteration control sees it
  // complete, so inner, outer and both turnarounds add up to ITERATION_CYCLES.

  // LANE COUNT
  // The bench builds the block at its default of 16 lanes. The 8-lane runs set it
  // here, so that the bench file stays as it is.
`ifdef ITERATION_PROBE_LANES
  defparam dut.LANES = `ITERATION_PROBE_LANES;
`endif

  longint probe_cycle = 0;
  longint inner_start_cycle = -1;
  longint inner_end_cycle = -1;
  longint outer_start_cycle = -1;
  longint outer_end_cycle = -1;
  int     probe_iteration = 0;
  bit     probe_first = 1'b0;
  bit     probe_output = 1'b0;

  always @(posedge clk_dec) begin
    probe_cycle++;
    if (dut.rst_n) begin
      // inner start, closing the iteration before it
      if (dut.u_iteration_control.inner_start) begin
        if (inner_start_cycle >= 0 && outer_end_cycle > inner_start_cycle) begin
          $display("ITERATION PROBE ppm %0d rate %0d lanes %0d iteration %0d first %0d inner %0d to_outer %0d outer %0d to_inner %0d total %0d register %0d",
                   dut.u_iteration_control.ppm, dut.u_iteration_control.rate, dut.LANES, probe_iteration, probe_first,
                   inner_end_cycle - inner_start_cycle, outer_start_cycle - inner_end_cycle,
                   outer_end_cycle - outer_start_cycle, probe_cycle - outer_end_cycle,
                   probe_cycle - inner_start_cycle, dut.u_iteration_control.cycle_count);
        end
        inner_start_cycle = probe_cycle;
        probe_iteration = dut.u_iteration_control.iteration;
        probe_first = dut.u_iteration_control.first_iteration;
        probe_output = dut.u_iteration_control.output_iteration;
      end

      // half ends
      if (dut.u_iteration_control.state == dut.u_iteration_control.INNER_RUN && dut.u_iteration_control.inner_complete) begin
        inner_end_cycle = probe_cycle;
      end
      if (dut.u_iteration_control.outer_start) begin
        outer_start_cycle = probe_cycle;
      end
      if (dut.u_iteration_control.state == dut.u_iteration_control.OUTER_RUN && dut.u_iteration_control.outer_complete
          && dut.u_iteration_control.decisions_finished) begin
        outer_end_cycle = probe_cycle;

        // The output iteration has no next inner start, and its outer half waits on m_ready.
        if (probe_output) begin
          $display("ITERATION PROBE ppm %0d rate %0d lanes %0d iteration %0d output inner %0d to_outer %0d outer %0d",
                   dut.u_iteration_control.ppm, dut.u_iteration_control.rate, dut.LANES, probe_iteration,
                   inner_end_cycle - inner_start_cycle, outer_start_cycle - inner_end_cycle,
                   outer_end_cycle - outer_start_cycle);
          inner_start_cycle = -1;
        end
      end
    end
  end
