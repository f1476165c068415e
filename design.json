{
  "top": "gec",
  "files": [
    "rtl/gec_reset_pipe.v",
    "rtl/gec_clock_gate.v",
    "rtl/gec_requant.v",
    "rtl/gec_fifo.v",
    "rtl/gec_sram_2048x39.v",
    "rtl/gec_sram_256x256.v",
    "rtl/gec_sram_64x256.v",
    "rtl/gec_sram_256x128.v",
    "rtl/gec_sram_256x32.v",
    "rtl/gec_freq_table.v",
    "rtl/gec_axil_regs.v",
    "rtl/gec_core_ctrl.v",
    "rtl/gec_node_input.v",
    "rtl/gec_node_queue.v",
    "rtl/gec_context.v",
    "rtl/gec_mac_lane.v",
    "rtl/gec_mac_select.v",
    "rtl/gec_mac_hidden.v",
    "rtl/gec_mac_sched.v",
    "rtl/gec_mac_array.v",
    "rtl/gec_prob.v",
    "rtl/gec_range_coder.v",
    "rtl/gec_coder_path.v",
    "rtl/gec_code_output.v",
    "rtl/gec.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.727, "target_ns": 0.727},
    {"port": "axil_clk", "period_ns": 1.454, "target_ns": 1.454}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axil_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "gec_tb",
    "files": ["tb/gec_tb_checks.sv", "tb/gec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=axil_random +seed=3",
      "+test=latency +seed=4",
      "+test=core_reset +seed=5",
      "+test=axil_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=errors +seed=8",
      "+test=busy_writes +seed=9",
      "+test=allsyms +seed=10",
      "+test=node_stream +seed=11",
      "+test=corner_cases +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gec_model.py",
  "macros": ["fakeram7_2048x39", "fakeram7_256x256", "fakeram7_64x256", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/gec_func.sdc", "constraints/gec_shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_symbol", "claimed": 160},
  "lineage": {"kind": "own", "documents": []}
}
