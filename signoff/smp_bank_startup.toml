# smp_bank, base revision: sign-off's power check over the workload run's
# start-up window, from the end of the core reset to the first accepted
# frame, in which the tables, the 512 contexts and the settings are written
# over AXI and no frame is in flight (runs/power.rst; `make power-window` prints the times).
# Only the power group is meant to be run from this file, with an --out of
# its own.
include = "signoff/smp_bank.toml"

[power]
from_ns = 309.111
to_ns = 552684.407
