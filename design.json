{
  "top": "scppm_decoder",
  "files": [
    "rtl/scppm_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/ahb_config_crossing.sv",
    "rtl/ahb_status_crossing.sv",
    "rtl/ahb_memtest_crossing.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ahb_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/inner_extrinsic.sv",
    "rtl/inner_extrinsic_queue.sv",
    "rtl/inner_prefix_adder.sv",
    "rtl/inner_max_star_loop.sv",
    "rtl/inner_recursion.sv",
    "rtl/inner_decoder.sv",
    "rtl/register_fifo.sv",
    "rtl/interleaver_inner_position.sv",
    "rtl/interleaver_inner_reader.sv",
    "rtl/interleaver_inner_writer.sv",
    "rtl/interleaver_merge_table.sv",
    "rtl/interleaver_outer_steps.sv",
    "rtl/interleaver_qpp_step.sv",
    "rtl/interleaver_qpp_backward.sv",
    "rtl/interleaver_qpp_forward.sv",
    "rtl/interleaver.sv",
    "rtl/iteration_decisions.sv",
    "rtl/decision_store.sv",
    "rtl/iteration_control.sv",
    "rtl/loader_input.sv",
    "rtl/loader_stream.sv",
    "rtl/outer_prefix_adder.sv",
    "rtl/outer_acs.sv",
    "rtl/outer_extrinsic.sv",
    "rtl/outer_decoder.sv",
    "rtl/slot_loader.sv",
    "rtl/memory_test_pattern.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/memory_test.sv",
    "rtl/scppm_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dec",
      "period_ns": 10.666,
      "target_ns": 10.666
    },
    {
      "port": "HCLK",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scppm_decoder_tb",
    "files": [
      "tb/scppm_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=10.666",
      "+test=formats +group=all +period_ns=10.666",
      "+test=never_pass,late_fail,late_fail_max9,pass_late,late_fail_max16,never_pass_ppm8,late_fail_max10,late_fail_r23 +period_ns=10.666",
      "+test=readback +period_ns=10.666",
      "+test=ahb,resets +seed=1 +second_seed=1 +period_ns=10.666",
      "+test=records,framing +seed=3194 +second_seed=3 +period_ns=10.666",
      "+test=memtest +seed=5 +period_ns=10.666",
      "+test=memtest_resets +seed=8 +period_ns=10.666",
      "+test=memtest_faults +sram_fault=u_slot_ram0:transition:129:7:0,u_slot_ram1:stuck:300:13:0,u_slot_ram2:address0:6:1,u_slot_ram3:stuck:260:8:1,u_ext_ram0:coupling:300:5:100:20,u_ext_ram1:stuck:200:22:1,u_ext_ram2:address1:4:0,u_ext_ram3:noclock:1,u_ext_ram4:address1:3:1,u_metric_ram:transition:255:31:0 +period_ns=10.666",
      "+test=pull,stalls +seed=2 +second_seed=4 +period_ns=10.666",
      "+test=memtest_start +seed=11 +sram_fault=u_slot_ram1:stuck:300:13:0 +period_ns=10.666",
      "+test=readback_fault +sram_fault=u_slot_ram1:stuck:500:0:1 +period_ns=10.666"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scppm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Optical Communications Coding and Synchronization, CCSDS 142.0-B-1"
    ]
  }
}
