# smp_bank, final revision: sign-off's power check over the workload run's
# last window with no frame in flight (runs/power.rst). `make
# final-power-window` prints the run's phases: the last symbol leaves at
# 1,106,647.685 ns, and the run ends at 1,107,284.090 ns after 16 idle cycles
# and three register reads. Only the power group is meant to be run from
# this file, with an --out of its own.
include = "signoff/smp_bank_final.toml"

[power]
from_ns = 1106647.685
to_ns = 1107284.090
