include = "signoff/smp_bank.limits.toml"
name = "smp_bank-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/base/synth/smp_bank.v"
def = "build/flow/base/final/smp_bank.def"
gds = "build/flow/base/final/smp_bank.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/smp_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smp_bank_shift.sdc"]
