# smp_bank, final revision: the base with the transmit-level ECO (eco/final.mk)
include = "signoff/smp_bank.limits.toml"
name = "smp_bank-$variant"
design = "build/final/design.json"

[vars]
variant = "final"

[files]
synth = "build/flow/final/synth/smp_bank.v"
def = "build/flow/final/final/smp_bank.def"
gds = "build/flow/final/final/smp_bank.gds"

# The final layout starts from the base's routed database and must keep its
# outline and every pin where the base put it.
[frozen]
start = "build/flow/base/final/smp_bank.def"
keep = ["pins", "pin_order", "outline"]
reason = "Both revisions are delivered in one outline, with every pin of the final revision where the base put it."

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/flow/final/libs/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
reason = "Each reset pin is asynchronous and enters only the first stage of its reset synchronizer (five stages for core_rst_n, two for axi_rst_n)."
