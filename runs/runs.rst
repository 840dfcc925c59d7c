Runs
====

Every run below went from the synthesized netlist through floorplan, power
grid, timing-driven global placement, repair, legalization and global route.
Timing is at the slow corner in the functional mode with ideal clocks. Hold is
not judged before the clock tree, and no run has reached detailed routing, so
the DRC count is not available yet. Area is the placed standard-cell area.
Overflow is in routing tracks summed over the gcell edges that are over
capacity, under the router reserve given on met1, met2, met3 and met4.

Runs 1 to 10 used the ``ENGINES`` = 2 netlists and are described in the
placement record. Runs 11 to 22 used the ``ENGINES`` = 3 netlist of 17,593
cells, and the last run the netlist of 17,613 cells that followed it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Placed WNS / TNS (ns)
     - Global route WNS (ns)
     - Hold
     - Overflow (tracks)
     - Reserve
     - DRC
     - Area (um2)
   * - 10
     - ``ENGINES`` = 2, last state of the earlier runs
     - global route, overflow
     - +0.53 / 0
     - -0.32
     - not judged
     - 3,594
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - not recorded
   * - 11
     - ``ENGINES`` = 3, settings of run 10
     - global route, overflow
     - -0.71 / -0.71
     - -0.79
     - not judged
     - 5,835
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - 245,050
   * - 12
     - reserve set in the global-route stage only, raised to 0.45, 0.35
     - global route, overflow
     - -1.08 / -1.08
     - -1.35
     - not judged
     - 14,447
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 245,000
   * - 13
     - two met4 strap pairs in the spine in place of five
     - global route, overflow
     - +0.21 / 0
     - -3.39
     - not judged
     - 13,249
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 245,000
   * - 14
     - placement without ``-routability_driven`` (same placement, dropped)
     - global route, overflow
     - +0.21 / 0
     - -3.39
     - not judged
     - 13,249
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 245,000
   * - 15
     - density 0.50 (dropped)
     - global route, overflow
     - +0.22 / 0
     - -0.34
     - not judged
     - 17,754
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 250,000
   * - 16
     - output queue's flops fenced in the channel between rows 3 and 4 (dropped)
     - global route, overflow
     - -0.97 / -20.9
     - -3.46
     - not judged
     - 66,788
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 227,000
   * - 17
     - density limit of 45% over the spine beside rows 2 and 3 and the spine mouths of the channel between them
     - global route, overflow
     - +0.14 / 0
     - -0.27
     - not judged
     - 12,183
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 246,000
   * - 18
     - density limit of 25% over the spine beside rows 1 to 4 (dropped)
     - global route, overflow
     - +0.30 / 0
     - -0.47
     - not judged
     - 19,593
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 250,000
   * - 19
     - settings of run 17 under the old reserve, to compare with run 11
     - global route, overflow
     - +0.14 / 0
     - -0.33
     - not judged
     - 5,268
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - 246,000
   * - 20
     - all frame pins on the channel between rows 2 and 3, transmit-level reserve split over both sides of the spine
     - global route, overflow
     - +0.10 / 0
     - -0.26
     - not judged
     - 2,875
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - 247,000
   * - 21
     - density limit also on the mouths of the channel between rows 1 and 2 (dropped)
     - global route, overflow
     - +0.18 / 0
     - -2.50
     - not judged
     - 3,399
     - 0.3, 0.2, 0.1, 0.1
     - not run
     - 247,000
   * - 22
     - settings of run 20 under the reserve 0.45, 0.35, 0.1, 0.1 (kept)
     - global route, overflow
     - +0.10 / 0
     - 0.00
     - not judged
     - 6,814
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 247,000
   * - 23
     - settings of run 22, netlist of 17,613 cells
     - global route, overflow
     - +0.32 / 0
     - -1.48
     - not judged
     - 8,704
     - 0.45, 0.35, 0.1, 0.1
     - not run
     - 247,000

Run 23 is the current state. Each run from synthesis to global route takes
about 20 s on 8 threads. Runs 20 and 22 were repeated from the same inputs and
gave the same figures, so the flow is repeatable. Between netlists that differ
by 20 cells the overflow still moves by a quarter (runs 22 and 23).

Records
-------

Three engines (run 11)
    The third engine adds 3,100 cells and made the placed WNS fall from +0.53
    to -0.71 ns, on ``frame_call`` to ``frame_ready``, a path through the
    intake that goes from the west pins to the spine and back. The overflow
    grew to 5,835 tracks, in the channel between rows 2 and 3 and in the spine
    beside those rows, where the intake, the back end and (pushed out of the
    channel of rows 3 and 4 by the transmit-level reserve) the output queue all
    met.

Router reserve (run 12)
    The placement stage had set the router reserve before global placement.
    The placer reads it, so we moved it to the global-route stage and raised it
    to what a flat block with six SRAMs needed on this kit (0.45, 0.35, 0.1 and
    0.1). The overflow then rose to 14,447 tracks, with the same hot spot.

Spine straps (run 13)
    The spine's vertical gcells with a strap had 15 or 16 tracks against 21
    for the others, and five strap pairs touched ten of its 23 gcell columns.
    Two pairs at 54.4 um cut the spine's vertical overflow from 4,216 to 2,602
    tracks. The IR drop estimate of the floorplan document still holds,
    because the rails between two straps are at most 54 um long.

Density (runs 14, 15, 17, 18 and 21)
    Most of the nets on the hot gcell edges run more than 150 um, so the
    channel is crossed by buses and not crowded by local wiring alone. A lower
    global density pushed logic into the narrow edge channels and made things
    worse (run 15). A limit of 45% over the spine beside rows 2 and 3 and over
    300 um of the channel mouths there helped a little (run 17). The same limit
    at the mouths of the channel between rows 1 and 2 (run 21) and a limit of
    25% over the whole spine (run 18) only moved the overflow, and were
    dropped.

Fences (run 16)
    A fence region for the output queue's flops made the placer solve the
    region apart from the rest, and the other modules spread over the whole
    core, up to the north edge channel. The overflow rose to 66,788 tracks. No
    fence is used.

Pins and reserve (run 20)
    With the frame pins split over two channels, the pins of the lower channel
    ran 500 um up the west edge channel to the intake, and 664 tracks of
    overflow stood in that 25 um channel. The transmit-level reserve, 550 um
    deep in the channel of rows 3 and 4, left the output queue too little room
    beside its pins, so it stretched along the east edge channel (565 tracks
    there). All frame pins now sit on the channel between rows 2 and 3, and the
    reserve is split into 300 um east and 250 um west of the spine. Both edge
    channels are now clear, and the overflow under the old reserve fell from
    5,268 to 2,875 tracks.

::

    congestion: 3670 gcell edges over capacity, overflow 8704 tracks, worst 160% of capacity
    ch12-W   H edges 326 over 1335 worst 160%
    ch23-W   H edges 425 over 1184 worst 156%
    ch12-E   H edges 260 over  973 worst 160%
    spine-r2 V edges 636 over  972 worst 140%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 23
   * - Placed WNS / TNS (ns)
     - -0.71 / -0.71
     - +0.32 / 0
   * - Overflow at 0.3, 0.2, 0.1, 0.1 (tracks)
     - 5,835
     - 2,875 (run 20)
   * - Overflow at 0.45, 0.35, 0.1, 0.1 (tracks)
     - 14,447 (run 12)
     - 8,704
   * - Worst gcell
     - 139%
     - 160%

Open
----

- Global route still overflows, now mostly horizontally in the channels of
  rows 1 to 3 next to the spine. A count of the nets that cross the middle of
  row 2 gives about 700, against about 500 vertical tracks in the spine and
  the two edge channels under the reserve 0.45 and 0.35. The next steps are
  the traffic that need not cross row 2 (the 192 descriptor bits from the
  register file to the intake, the 192 port-0 read words of the context
  macros that serve AXI reads) and a spine budget taken from that count.
- The check that every supply pin is on a net was added to the placement
  stage and passes, but it has not yet been seen to fail, because
  ``global_connect`` reconnects a pin cut by hand.
- Detailed routing, the clock tree and hold are not run.
