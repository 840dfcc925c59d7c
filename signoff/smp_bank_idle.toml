# smp_bank, base revision: sign-off's power check over the workload run's
# last window with no frame in flight (runs/power.rst). `make power-window`
# prints the run's phases: the last symbol leaves at 1,101,956.471 ns, and
# the run ends at 1,102,580.754 ns after 16 idle cycles and three register
# reads. Only the power group is meant to be run from this file, with an
# --out of its own.
include = "signoff/smp_bank.toml"

[power]
from_ns = 1101956.471
to_ns = 1102580.754
