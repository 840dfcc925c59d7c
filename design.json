{
  "top": "smp_bank",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/axi_regfile.sv",
    "rtl/frame_intake.sv",
    "rtl/shell_engine.sv",
    "rtl/table_port.sv",
    "rtl/point_mapper.sv",
    "rtl/precoder.sv",
    "rtl/trellis_encoder.sv",
    "rtl/warp.sv",
    "rtl/back_end.sv",
    "rtl/output_queue.sv",
    "rtl/context_port.sv",
    "rtl/smp_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "axi_clk", "period_ns": 24.242, "target_ns": 24.242}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "smp_bank_tb",
    "files": ["tb/smp_bank_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=traffic +seed=1", "+test=traffic +seed=2",
                 "+test=core_reset +then=handoff_core", "+test=axi_reset +then=handoff_axi", "+test=reset_sweep +then=handoff_both",
                 "+test=reset_random +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
                 "+test=reset_random +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
                 "+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
                 "+test=collisions", "+test=context_atomic +then=errors_lost", "+test=errors"]
  },
  "spec": "doc/specification.rst",
  "model": "model/smp_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/smp_bank_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_frame", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
