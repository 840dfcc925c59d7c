Release 1.6: gated SRAM clocks
==============================

Release 1.6 gates each SRAM port's clock by that port's select
(``doc/specification.rst``, section SRAM clocks) and rebuilds both revisions
at the release 1.3 outline with the release 1.5 spare plan. The layouts are
those that the flow of commit a782692 builds (runs 87 and 88 of
``runs/runs.rst``); a clean clone of that commit rebuilt both byte for byte
(final DEFs d169e6f9... base, fb334d76... final revision). Both were judged
by whole ``signoff run --record`` runs.

Runs
----

Runs 80 to 86 of ``runs/runs.rst`` lead to these layouts. The first base with
the port gates (run 80) reached the ECO stage, whose second round left two
markers where row 3 meets the spine and 38 nets over the antenna ratio. The
gates of the table read registers moved the output queue below its pins and
overflowed the east strip at placement (runs 81 and 82), so they were
withdrawn. The completed spare plan took the spine beside row 3 further over
the global-route reserve, and its base did not finish the ECO round (runs 83
and 85), so it was withdrawn as well. With the release 1.5 plan the ECO stage
closed its rounds once it gave a round further router calls with diodes,
port nets included (runs 86 and 87).

Whole runs
----------

.. code-block:: text

   BASE_VERDICT
   FINAL_VERDICT

BASE_FAILS

Figures
-------

FIGURES_TABLE

The power figures, the clock report of both layouts and the enable checks of
the SRAM gates are in ``runs/power.rst``.
