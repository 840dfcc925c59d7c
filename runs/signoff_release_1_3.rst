Sign-off of release 1.3
=======================

Both revisions were laid out by the flow of release 1.3 in the main build
folders and judged by the whole ``signoff run`` with ``--record``, at six
jobs each and side by side, which wrote their rows of ``runs/signoff.csv``.
The base layout is that of commit 465a1d0, and the final revision's that of
commit 980233a, which the ECO stage of 465a1d0 gives again byte for byte.
The project's own checks ran on the same layouts first and passed at both
revisions: the clock report at every corner and mode (``make
clock-report``), the floorplan check, and the scan shift and four-state
simulations of the routed netlists. With the machine loaded by a clean-clone
build at the same time, the runs took 44 minutes (base) and 87 minutes
(final revision), most of it in DRC, LVS and the gate-level simulations.

First run
---------

The first whole run of the base at the 200 um spine (layout of commit
980233a) ended ``SIGNOFF FAIL`` on port skew::

    fail port_skew/func/ss_100C_1v60/core_clk: 0.60151 ns (at most 0.5), u_context_port.read_select_n[4]$_DFF_PP1_/CLK at 4.515, mean 3.913; 12 of 338 port registers over

Its cause and fix, the ECO sizing a clock buffer that takes clock gates
moved up from below it, are in ``runs/closure_1_3.rst``. The run of the
final revision that had started beside it was stopped, since its ECO stage
had changed too. It turned out not to change the final revision's layout.

Release runs
------------

::

    SIGNOFF OPEN smp_bank-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN smp_bank-final (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The one open item of each is the die area, 4,085,047 um2 against at most
3,296,000, listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - Setup slack, slow / typical / fast (ns)
     - +0.208 / +1.209 / +1.530
     - +0.204 / +1.136 / +1.492
   * - Hold slack, slow / typical / fast (ns)
     - +0.350 / +0.186 / +0.106
     - +0.264 / +0.126 / +0.061
   * - Scan shift, setup / hold (ns)
     - +5.032 / +0.106
     - +4.867 / +0.061
   * - ``core_clk`` register mean, slow / typical / fast (ns)
     - 3.884 / 2.153 / 1.398
     - 3.627 / 2.006 / 1.300
   * - ``axi_clk`` lead, slow / typical / fast (ns)
     - 0.216 / 0.183 / 0.101
     - 0.378 / 0.262 / 0.151
   * - Port skew ``core_clk``, slow / typical / fast (ns)
     - 0.282 / 0.169 / 0.108
     - 0.344 / 0.170 / 0.103
   * - Skew figure (ns)
     - 0.531
     - 0.621
   * - Register clock slew, typical (ps)
     - 132.3
     - 106.4
   * - Static IR drop, VDD / VSS (estimate)
     - 0.66% / 0.45%
     - 0.68% / 0.57%
   * - Power on the workload (estimate)
     - 139.5 mW
     - 140.2 mW
   * - Cell area after layout (um2)
     - 266,662
     - 302,411
   * - Coverage, lines / branches
     - 99.60% / 98.62%
     - 99.62% / 98.71%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 18 of 20
   * - Registers proved equal to the RTL
     - 3,256 of 3,450, the rest by 64 random runs of 20,000 cycles with no difference
     - 3,604 of 3,817, the same
   * - DRC, LVS, antennas, router violations
     - pass, pass, pass, 0
     - pass, pass, pass, 0

Both leads lie inside the target of 0.2 to 0.8 ns at the slow corner
(``doc/floorplan.rst``, section Lead of axi_clk), the base's 16 ps above the
lower end. The mutant survivors are those of ``tb/mutants.rst``, proved to
change nothing at the ports of their units. Sign-off's own proof settled one
or two others in each run. The spare cells (338 in each revision) are in
both layouts and pass placement, equivalence, structure and LVS with the
rest.

Not run: nothing that the two configurations name was left out. The
hand-off views were built afterwards (``make handoff``, ``make
final-handoff``) and are not judged by sign-off. The figures of a clean
clone's ``make signoff`` are compared in the README.
