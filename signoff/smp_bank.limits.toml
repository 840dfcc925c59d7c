# smp_bank: the specification's limits, base and final revisions

kind = "block"
kit = "sky130hd"

# planned size, held as a ceiling of twice the 37,000-cell estimate
cells = 74000

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

# signals on met1 to met4, met4 and met5 straps for the chip grid
[routing]
top_layer = "met4"

# static IR drop is judged with 8 mW in each SRAM
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.121
uncertainty_ns = [0.05, 0.364]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 24.242
uncertainty_ns = [0.05, 0.728]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ports in functional mode
[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 10.9]
output_ns = [0.0, 10.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ports in scan shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput: worst-case frames on all 512 calls, two engines at 640 cycles each
[[goal]]
figure = "bench_cycles_per_frame"
max = 320

# outline, fixed at RTL freeze: base netlist of 180,915 um2 of standard cells
# at 44.5% of the core less the ten macros (2,845,385 um2), 1.6:1, gives a core
# of 1,425.6 x 2,281.0 um; on the site grid 1,426.0 x 2,282.08 um, and with
# 5.52 and 5.44 um between die and core a die of 1,437.04 x 2,292.96 um
[[goal]]
figure = "die_area_um2"
max = 3296000
