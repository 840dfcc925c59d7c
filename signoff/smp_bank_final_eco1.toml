# smp_bank, final revision with ECO 1 (eco/eco1.mk): a metal-only change on the
# release 1.6 layout, made with its spare cells
include = "signoff/smp_bank.limits.toml"
name = "smp_bank-$variant"
design = "build/final_eco1/design.json"

[vars]
variant = "final-eco1"

[files]
synth = "build/flow/final_eco1/synth/smp_bank.v"
def = "build/flow/final_eco1/eco1/smp_bank.def"
gds = "build/flow/final_eco1/eco1/smp_bank.gds"

# Base layers, placement and clock tree are those of the release 1.6 layout.
# Met5 and via4 carry the chip grid, and the changed nets are to route on
# met1 to met3, so met4 and via3 are held as well. Where the stage's router
# leaves shorts there and takes met4 (eco/eco1.mk), this check reports it.
[frozen]
start = "build/flow/final/final/smp_bank.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met4", "via3", "met5", "via4"]
reason = "ECO 1 is a metal-only change of the release 1.6 layout: no cell is added, removed, moved or resized, met4 and the grid on met5 stay, and every pin stays where the release put it."

# ECO 1 takes spare cells alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/flow/final_eco1/libs/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
[[mode]]
name = "func"
sdc = ["constraints/smp_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smp_bank_shift.sdc"]

[[timing.macro_pin]]
name = ["u_*_ram*.u_macro/addr0", "u_*_ram*.u_macro/addr1", "u_*_ram*.u_macro/wmask0"]
reason = "The SRAM view limits address and mask slew to 0.04 ns, which no sky130hd cell meets at the slow corner. The SDC holds these pins to its design-wide limit of 0.75 ns, and layout repairs them to 0.5 ns from a copy of the view without the 0.04 ns limit."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan chains are stitched by location after global placement, so the RTL and the synthesized netlist hold scan_out low and leave scan_in unread. The layout's netlist is compared in functional mode with scan_en held at 0."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Negative-level lockup latch where a scan chain passes from the axi_clk tree to the core_clk tree"

# The scan ports carry no functional data. In the functional mode they get
# the shift mode's share of 40% of the period, so that no port is untimed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.848]
output_ns = [0.0, 4.848]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers only OKAY (00) and SLVERR (10), so bit 0 of both responses is always 0."

[[allow]]
what = "unread_input"
names = ["frame_bits[31]", "frame_bits[68]", "frame_bits[69]", "frame_bits[70]", "frame_bits[71]", "frame_bits[72]", "frame_bits[73]", "frame_bits[74]", "frame_bits[75]", "frame_bits[76]", "frame_bits[77]", "frame_bits[78]", "frame_bits[79]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "Frame bits 79 to 68 are reserved and bit 31 lies above the largest residue (K is at most 31); AXI accesses are 32-bit aligned and the low two address bits are ignored, as the interface specifies."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and enters only the first stage of its reset synchronizer (four stages for core_rst_n, two for axi_rst_n)."
