Whole sign-off runs of release 1.1
==================================

Both revisions were laid out by the flow of release 1.1 and judged by the
whole ``signoff run`` with ``--record``, which wrote their rows of
``runs/signoff.csv``: ``signoff/smp_bank.toml`` on the base and
``signoff/smp_bank_final.toml`` on the final revision, each at seven jobs
and side by side. The project's own checks ran first (``make clock-report
check-floorplan``, the scan shift and four-state simulations on the routed
netlists), and all passed. The base's run took about 23 minutes and the
final revision's about 27, most of it in DRC.

Verdicts::

    SIGNOFF OPEN smp_bank-base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN smp_bank-final (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The one open item in each is the die area, listed in ``signoff/pending``::

    fail die_area_um2: 4.3957e+06 (at most 3.296e+06)

The final revision's row for port skew was taken out of ``signoff/pending``:
its port registers now lie within 0.182 ns of the mean at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - Setup slack, slow / typical / fast (ns)
     - +0.419 / +1.326 / +1.618
     - +0.418 / +1.308 / +1.615
   * - Hold slack, slow / typical / fast (ns)
     - +0.479 / +0.236 / +0.120
     - +0.432 / +0.177 / +0.113
   * - Scan shift, setup / hold (ns)
     - +5.230 / +0.120
     - +5.162 / +0.113
   * - ``core_clk`` mean arrival, slow (ns)
     - 3.899
     - 3.625
   * - Port skew, slow / typical / fast (ns)
     - 0.224 / 0.110 / 0.065
     - 0.182 / 0.095 / 0.059
   * - Skew figure (ns)
     - 0.559
     - 0.416
   * - Register clock slew, typical (ps)
     - 113.9
     - 110.3
   * - Static IR drop, worst rail
     - 0.59% (estimate)
     - 0.40% (estimate)
   * - Power on the workload (estimate)
     - 138.8 mW
     - 138.9 mW
   * - Cell area after layout (um2)
     - 288,310
     - 306,060
   * - Coverage, lines / branches
     - 99.58% / 98.57%
     - 99.61% / 98.67%
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - Equivalence with the RTL
     - pass, 194 of 12,725 compare points on random cycles
     - pass, 213 of 13,826 on random cycles

Not run: nothing that the two configurations name was left out. The
hand-off views were built afterwards (``make handoff``, ``make
final-handoff``) and are not judged by sign-off.
