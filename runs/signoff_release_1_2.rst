Sign-off of release 1.2
=======================

Both revisions were laid out by the flow of release 1.2 and judged by the
whole ``signoff run`` with ``--record``, which wrote their rows of
``runs/signoff.csv``: ``signoff/smp_bank.toml`` on the base and
``signoff/smp_bank_final.toml`` on the final revision, at six jobs each. The
project's own checks ran first (``make clock-report check-floorplan``, the
scan shift and four-state simulations on the routed netlists) and passed at
both revisions. Each run took about 20 minutes, most of it in DRC and LVS.

First runs
----------

The first pair of runs (layouts of commit 5cfbaa0) gave SIGNOFF FAIL at the
base on one net over the slew limit (1.48 ns at the slow corner against
0.75) and SIGNOFF OPEN at the final revision (setup +0.118 ns, hold +0.133
ns). The base's net, driven by a buffer that the ECO stage had added to
split a slow net, was routed up the west die-edge strip and across channel
34 to reach loads 250 um away, 2.3 mm of wire, because the west mouth of
channel 23 was full. One AXI register of the final revision had also drifted
out of its band at placement. Placement now holds every register-group
member while the rest is placed again.

The second pair (commit db113ad) gave SIGNOFF OPEN at the base and SIGNOFF
FAIL at the final revision::

    fail setup/func/ss_100C_1v60: -0.16757 ns (at least 0), u_tbl_ram1.u_macro/dout0[8] to u_table_port.port0_data[40]$_DFF_P_/D; 1 of 8338 endpoints miss
    fail slew/func/ss_100C_1v60: 13 pins over; worst load_slew99416/A 3.295 ns (at most 0.75), load_slew99415/X 2.933 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 4 pins over; worst load_slew99415/X 389.6 fF (at most 198.7), load_slew99417/X 465.2 fF (at most 353.4)

The ECO stage's second round had buffered that path, and the router then
laid the net between two of its buffers, 74 um apart, as 2.4 mm of wire
round row 4 through the east die-edge strip and channel 45, because the east
half of channel 34 was full. That channel holds the transmit-level stage
beside the output queue and the symbol pins in this revision. Nothing
measured those wires before sign-off, because the second round was the
last. The trials that followed each ran the final revision's layout and a
sign-off run of its slack and electrical checks only:

.. list-table::
   :header-rows: 1

   * - Change to the final revision
     - Setup, slow (ns)
     - Electrical
   * - three ECO rounds, so that the last measures what the second routed
     - +0.232
     - 4 pins over the slew limit, up to 1.94 ns, on four nets of 147 to 301 um routed as 2.3 to 2.5 mm
   * - the ECO's reroutes on the full tracks instead of the reserve (tried, taken out)
     - +0.232
     - the same four nets, the same detours
   * - channel 34 held to 45% east in global placement (tried, taken out)
     - not run
     - the route stage overflowed the reserve in the spine beside row 2
   * - channel 34 held to 50% on both sides
     - +0.269
     - 1 pin at 0.772 ns, behind a 628 um net with one load routed as 1.9 mm, which the ECO cannot split
   * - the same, and the ECO puts a repeater halfway along a net of one load (tried, taken out)
     - +0.264
     - 2 pins, up to 1.36 ns, behind a split net of 311 um routed as 2.2 mm round the spine beside row 2
   * - the same with four ECO rounds (tried, taken out)
     - not run
     - the same 2.2 mm net after the fourth round
   * - the spine beside rows 2 and 3 held to 40% (tried, stopped)
     - not run
     - 85 slew and capacitance misses before the first ECO round against 38, and detailed routing of the second round still not done after 10 minutes

The final revision keeps three ECO rounds and the density limits of channel
34 (``flow/variants/final.mk``), the fourth row of the table. Its one pin
over the slew limit stands in ``signoff/pending``. The base's layout rebuilt
byte for byte after each of these changes.

Release runs
------------

Verdicts, base on the layout of commit db113ad (its layout rebuilt byte for byte since) and final revision on the layout of commit 66b5ed7::

    SIGNOFF OPEN smp_bank-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN smp_bank-final (not signed off): 28 passed; open: electrical, goals; not applicable: rebuilt, levels, faults, record

The final revision's open items besides the die area are one pin over the
slew limit in each mode, listed in ``signoff/pending`` with its cause::

    fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew104011/A 0.7722 ns (at most 0.75)
    fail slew/shift/ss_100C_1v60: 1 pins over; worst load_slew104011/A 0.7722 ns (at most 0.75)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - Setup slack, slow / typical / fast (ns)
     - +0.280 / +1.236 / +1.554
     - +0.269 / +1.172 / +1.512
   * - Hold slack, slow / typical / fast (ns)
     - +0.476 / +0.249 / +0.125
     - +0.450 / +0.223 / +0.123
   * - Scan shift, setup / hold (ns)
     - +5.080 / +0.125
     - +4.944 / +0.123
   * - ``core_clk`` mean arrival, slow (ns)
     - 3.966
     - 3.897
   * - Port skew, slow / typical / fast (ns)
     - 0.267 / 0.138 / 0.074
     - 0.333 / 0.198 / 0.119
   * - Skew figure (ns)
     - 0.464
     - 0.646
   * - Register clock slew, typical (ps)
     - 118.7
     - 120.4
   * - Static IR drop, worst rail
     - 0.62% worst (estimate)
     - 0.64% worst (estimate)
   * - Power on the workload (estimate)
     - 139.3 mW
     - 140.2 mW
   * - Cell area after layout (um2)
     - 266,330
     - 300,108
   * - Coverage, lines / branches
     - 99.60% / 98.62%
     - 99.62% / 98.71%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 18 of 20
   * - Equivalence with the RTL
     - pass, 194 of 11,024 compare points by random simulation
     - pass, 213 of 12,125 compare points by random simulation

Not run: nothing that the two configurations name was left out. The
hand-off views were built afterwards (``make handoff``, ``make
final-handoff``) and are not judged by sign-off.
