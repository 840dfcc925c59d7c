Slew closure at placement and global route, release 1.3
=======================================================

Release 1.2 left one pin of the final revision over the slew limit (0.772 ns
against 0.75 ns at the slow corner), behind a one-load net of 628 um that
detailed routing laid as 1.9 mm round the spine beside row 2. Every earlier
fix had come after routing (more ECO rounds, a repeater halfway along the
net, reroutes on the full tracks, density limits) and had moved the detours
to other nets. This record follows the fixes tried at placement and global
route for release 1.3, on both revisions with the spare cells of release 1.3
in place, and the die that came out of them.

Each trial ran the layout flow from the floorplan to the final stage with its
settings in a variant file (``flow/variants/s*.mk`` and ``w*.mk``, which
name the 180 um spine of release 1.2 and switch off what the release flow
turned on later), printed
the detour report (``scripts/detours.py``) after the route stage and after
each ECO round, and was judged by a sign-off run of its slack and electrical
checks only. Placement was also judged by the congestion of a global route on
the full tracks and at the standard reserve (``make groute``).

What the detours are
--------------------

The detour report on the release 1.2 layouts (``runs/detours.rst``) and on
the first trials shows three kinds of net that detailed routing takes far
round:

- nets that cross row 2 between channel 12 and channel 23, which the router
  takes through a die-edge strip because the spine beside row 2 is full,
- one-load nets that join repair buffers at the west ends of channels 45 and
  56, which go along both channels and up the spine (about 2 mm) because the
  west strip beside row 5 is full. The strip carries some 30 nets of 420 um
  that timing repair laid past row 5 (rebuffered inputs of the row-5 west
  macro's port 0), about 14.6 mm of wire beside a 416 um macro edge,
- nets rerouted by an ECO round, which the incremental global route cannot
  make room for and lays round the crowded places. Only the next round, or
  sign-off after the last one, sees them.

With the spare cells added and the settings of release 1.2 (trial ``s1``)
the final revision got worse than release 1.2: 34 detoured nets (57.2 mm)
after routing and 30 after the third ECO round, 23 pins over the slew limit
up to 3.1 ns at sign-off and setup at -2.06 ns, all behind nets that the last
ECO round rerouted (``net93830``, 3,538 um, 15.4 times its pins' box).

Fixes at the release 1.2 die
----------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Global route of the placement, full tracks / reserve (overflow tracks)
     - Detours after route, after the last ECO round (nets, mm)
     - One-load nets the ECO could not split, last round
     - Sign-off setup slow / hold (ns)
     - Slew at the slow corner
   * - ``s1_final``
     - spare cells, release 1.2 settings
     - 0 / 14,193
     - 34 (57.2), 30 (50.4)
     - 5
     - -2.063 / +0.110
     - 23 pins, up to 3.099 ns, and 6 capacitance misses
   * - ``s2_final``
     - F1: design repair buffers every wire over 500 um at placement, after the tree and on global-route wires
     - 218 / 15,690
     - 19 (31.6), 15 (22.1)
     - 3
     - +0.240 / +0.110
     - 5 pins, up to 0.839 ns (``u_tbl_ram1`` ``addr0[6]``)
   * - ``s3_final``
     - F2: global-route reserve of at least 30% on every layer in the spine beside rows 2 and 4 and the mouths of channels 23 and 34
     - as ``s1``
     - route stage stopped with 237 DRC markers and 444 antenna violations, 43 detours (51.0)
     - not reached
     - not run
     - not run
   * - ``s4_final``
     - F3: a length limit on each of 4,637 signal nets whose least route is 150 um or more (1.5 times that route plus 50 um), which the routers keep to as far as they can
     - as ``s1``
     - 29 (53.7), 20 (29.7)
     - 11
     - +0.055 / +0.100
     - 25 pins, up to 1.615 ns (scan enables of the context port's clock gates)
   * - ``s5_final``
     - F1 and F3
     - as ``s2``
     - 12 (18.6), 11 (11.4)
     - 5
     - +0.280 / +0.067
     - 1 pin, 0.851 ns (``_25360_/B2``, a net of 965 um from timing repair laid as 1.8 mm through the west strip beside row 2)
   * - ``s5``
     - base, F1 and F3
     - not run
     - 11 (18.5), 8 (15.1)
     - 0
     - +0.231 / +0.113
     - 2 pins, up to 0.757 ns (``rebuffer78541/A``, west strip beside row 5)
   * - ``s6_final``
     - F1 also after the route stage's timing repair, and F3
     - as ``s2``
     - 20 (29.3), 15 (18.4)
     - 5
     - +0.264 / +0.044
     - 2 pins, up to 0.785 ns
   * - ``s6``
     - base, as ``s6_final``
     - 0 / 3,815
     - 10 (17.0), 9 (16.1)
     - 1
     - +0.197 / +0.037
     - 3 pins, up to 1.105 ns (``u_ctx_ram4`` ``addr1[6]``, measured at 1.48 ns by the last ECO round, which split it)
   * - ``s7_final``
     - ``s6`` and design repair aiming 30% under the limit instead of 10%
     - as ``s2``
     - 34 (57.4), 28 (40.8)
     - 4
     - +0.205 / +0.017
     - 35 pins, up to 1.728 ns
   * - ``s7``
     - base, as ``s7_final``
     - not run
     - 14 (24.1), 13 (22.3)
     - 4
     - +0.191 / +0.144
     - 4 pins, up to 1.032 ns (``u_tbl_ram2`` ``din0[0]``, west strip beside row 5)

F1 halved the detours and the misses of ``s1``, and F3 with it brought the
final revision to one pin. F2 is the wrong tool for this router: it routes
over an adjusted capacity where tracks are free, so the reserve of 30% only
packed the rest of the die harder (59,292 tracks over the adjusted capacity
against 19,648) and detailed routing did not close. F3 alone gave the long
nets their way, and the scan enable tree of the context port's gates, whose
nets are short, paid for it. The misses that remain in ``s5`` and ``s6`` are
the first two kinds above, where a macro row has no room beside it for the
nets that must pass it, and which net loses the place changes from run to
run. Buffering harder (``s7``) added cells to the same places and made the
detours worse.

Three different fixes at placement and global route, alone and together,
left one to three pins over the limit at the release 1.2 die in both
revisions, so release 1.3 takes the smallest die found at which both pass.

The die
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan change, with F1 and F3
     - Die (um), area
     - Global route of the base's placement
     - Base at sign-off
     - Final revision at sign-off
   * - ``w1``
     - both edge strips 10 um wider
     - 1,599.42 x 2,554.08, 4,085,026 um2
     - route stage stopped on global-route congestion: 155 nets to cross the east strip beside row 3 on 136 tracks
     - not reached
     - not reached
   * - ``w3``
     - spine 190 um
     - 1,589.30 x 2,537.76, 4,033,297 um2
     - not run
     - 16 pins over the slew limit, up to 1.042 ns (``u_tbl_ram2`` ``din0``, west strip beside row 5)
     - 5 pins over the slew limit, up to 1.226 ns (``u_tbl_ram1`` ``din0[11]``)
   * - ``w2``
     - spine 200 um
     - 1,599.42 x 2,554.08, 4,085,026 um2
     - 0 / 1,693 (974 edges, against 3,815 on 2,285 edges at the release 1.2 die)
     - pass: setup +0.222, hold +0.009 ns, no slew or capacitance miss, 1 detour (588 um) after routing and after the ECO
     - pass: setup +0.204, hold +0.061 ns, no slew or capacitance miss, 6 detours (11.2 mm) after routing and none after the first ECO round

The congestion maps of the base's placement at the standard reserve, with
the 180 um spine of release 1.2 (``s6``) and the 200 um spine (``w2``), are
``runs/closure_spine180_congestion.png`` and
``runs/closure_spine200_congestion.png``. Yellow to red marks gcell edges
over the reserve.

A 20 um wider spine takes the die from 3,981,808 to 4,085,047 um2 (+2.6%).
It relieves exactly the places where the detours began: at placement the
base's global route at the standard reserve is over it on 974 gcell edges by
1,693 tracks, against 2,285 edges and 3,815 tracks at the release 1.2 die,
and nothing is over the full tracks. The base then routes with one detoured
net of 588 um, and the final revision's six detours after routing are all
gone after the first ECO round. Widening the edge strips instead (``w1``)
moved the rows, and the east strip beside row 3 could not take the 155 nets
that had to pass it. The 190 um spine (``w3``) was not enough for the nets
that pass row 5 on the west side.

Release 1.3 therefore builds both revisions with the 200 um spine, the wire
limit of 500 um on design repair (also after the route stage's timing
repair) and the length limits on nets from 150 um (``flow/config.mk``). The
release layouts were built from the committed settings in the base and
final build folders, and their final DEFs are byte for byte those of ``w2``
and ``w2_final``.

Port skew of the first release run
----------------------------------

The first whole sign-off run of the base at the 200 um spine failed one
check that the trials had not run::

    fail port_skew/func/ss_100C_1v60/core_clk: 0.60151 ns (at most 0.5), u_context_port.read_select_n[4]$_DFF_PP1_/CLK at 4.515, mean 3.913; 12 of 338 port registers over

The clock report showed the same registers 0.26 ns after the mean after the
route stage and 0.64 ns after it in the final layout, behind
``clkbuf_leaf_0_clock_zone_23_west``, a ``clkbuf_4`` whose output slew had
risen to 0.447 ns. The ECO's first round had moved nine late clock gates of
band 23 one level up their tree, three of them onto that net, and the
``clkbuf_4`` then drove 96 fF, so everything below it came later. The ECO now
sizes the driver of every net that takes moved gates to the tap cell
(``clkbuf_16``). In the rebuilt base three buffers were sized, the register
spread in the clock report fell from 0.976 to 0.493 ns at the slow corner,
and a sign-off run of the clocks, slack and electrical checks passed with a
port skew of 0.282 ns, setup +0.208 ns and hold +0.106 ns. The final
revision's ECO moves no gate, and its layout did not change.

ECO rounds
----------

The base keeps two ECO rounds and the final revision three, as in release
1.2. What each round did in the release layouts:

.. list-table::
   :header-rows: 1

   * - Round
     - Base
     - Final revision
   * - 1
     - 1 slew miss measured, 1 cell sized, nine clock gates moved up their tree and three clock buffers sized for them, 77 resized and 188 hold buffers for timing, 432 nets routed again
     - 14 slew and capacitance misses measured, 9 cells sized and 5 nets split, 4 setup and 113 hold buffers, 316 nets routed again
   * - 2
     - no slew or capacitance miss measured, 16 resized and 62 hold buffers, 119 nets routed again
     - no miss measured, 15 hold buffers, 43 nets routed again
   * - 3
     -
     - no miss measured, 5 hold buffers, 14 nets routed again

Each round's repairs change the wires that the next one measures, and the
last round's are measured only by sign-off and by the detour report that the
flow prints after it (``eco/detours.N.txt``): one net of 588 um in the base
and none in the final revision. A third round on the base was not tried in this release.

Not checked
-----------

- The flow scripts changed between trials: the ECO's hold margin of 0.10 ns
  from ``s4`` on, the wire limit after the route stage's timing repair from
  ``s6`` on, and the ECO's clock-buffer sizing after ``w2``. The earlier
  trials therefore do not rebuild byte for byte from the release commit.

- Each trial is one placement. The misses at the release 1.2 die move from
  net to net between runs that differ only a little, so a trial that ends
  with one pin says little about the next.
- ``w1`` and ``w3`` were not run with other settings, and spines between 190
  and 200 um were not tried, so 200 um is the smallest found, not the
  smallest that could close.
- Before the clock fix, hold at the fast corner was +0.009 ns on the base's
  scan path from ``coefficients[82]`` to a scan input of the context port,
  which the flow's extraction read about 0.1 ns better.
