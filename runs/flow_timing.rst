Flow timing against sign-off on the routed base layout
======================================================

This comparison was made on the routed base of release 1.0 (commit ca1a84f),
and the margins that it proposes are those of release 1.1. The layout stages
time the design with the layout tool's own timer and extraction, and
sign-off times it in OpenROAD with parasitics from OpenROAD's extraction. On the
routed base layout the flow read the warp multiplier at -0.319 ns at the
slow corner, where sign-off gives +0.013 ns. This record finds out where the
two part, and sets the repair margins from what it finds. Every figure that
touches an SRAM rests on its typical view and is an estimate.

What was run
------------

All runs are on the routed base layout (``build/flow/base/final``, and its
route stage database), in the functional mode.

.. list-table::
   :header-rows: 1

   * - Run
     - What it gives
   * - ``make timing-routed`` (``flow/timing_routed.tcl``, one session a
       corner, slow, typical and fast, 4 threads)
     - The flow's timer on the flow's extraction with sign-off's rules and
       cut resistances. Reports ``final.CORNER.setup.rpt``, ``.hold.rpt``
       and the endpoint lists ``.setup_ends.rpt`` and ``.hold_ends.rpt``.
   * - Sign-off run of the same layout (``build/signoff/smp_bank``)
     - Sign-off's slacks (``timing/func/CORNER/sta.tsv`` and ``setup.rpt``,
       ``hold.rpt``) and its SPEF files (``parasitics/``).
   * - Scratch sessions of the flow's timer reading sign-off's SPEF
     - The timer alone, with the wires held equal.
   * - Scratch sessions with the slow and fast corners loaded together, on
       the route and final databases
     - What the stages after placement see.
   * - Scratch sessions on the route database with ``estimate_parasitics
       -global_routing`` and ``-placement``, both corners loaded
     - What the route and clock tree stages repair on.

``make timing-routed`` ran from a copy of the Makefile that includes
``flow/timing_routed.mk``, with its output sent to a scratch folder. The
sign-off run was not repeated. Its exported DEF equals
``build/flow/base/final/smp_bank.def`` in every component, net and wire,
and differs only in two supply pins marked ``SPECIAL`` and the order of one
blockage line.

Worst slacks, flow's extraction, one corner a session:

::

    timing final slow, common clock path credit 1 (same_pin):
    worst slack max -0.3189
    worst slack min 0.4670
    timing final typical, common clock path credit 1 (same_pin):
    worst slack max 0.9084
    worst slack min 0.2035
    timing final fast, common clock path credit 1 (same_pin):
    worst slack max 1.3371
    worst slack min 0.0393

Setup at the slow corner
------------------------

The ten worst setup endpoints at sign-off, in ns. "Extracted" is
``make timing-routed``, "Timer only" is the flow's timer on sign-off's SPEF,
and "Global route" is the route database under global-route estimates.

.. list-table::
   :header-rows: 1

   * - Endpoint (start)
     - Sign-off
     - Extracted
     - Timer only
     - Global route
     - Cause
   * - ``u_warp.product_1[27]`` (``operand_a1[1]``)
     - +0.013
     - -0.319
     - +0.012
     - +0.000
     - A
   * - ``u_warp.product_1[26]`` (``operand_a1[1]``)
     - +0.210
     - -0.086
     - +0.209
     - +0.205
     - A
   * - ``frame_ready`` (``frame_call[7]``)
     - +0.242
     - -0.186
     - -0.175
     - -0.288
     - B, then A
   * - ``u_warp.product_0[27]`` (``operand_a0[1]``)
     - +0.248
     - -0.016
     - +0.247
     - +0.045
     - A
   * - ``u_warp.product_0[32]`` (``operand_a0[1]``)
     - +0.269
     - +0.036
     - +0.268
     - +0.175
     - A
   * - ``u_warp.product_1[31]`` (``operand_a1[1]``)
     - +0.280
     - +0.008
     - +0.279
     - +0.152
     - A
   * - ``gen_engine[0].operand[30]`` (``g_low[2]``)
     - +0.284
     - +0.088
     - +0.283
     - +0.202
     - A
   * - ``u_warp.product_0[31]`` (``operand_a0[1]``)
     - +0.289
     - +0.048
     - +0.288
     - +0.108
     - A
   * - ``u_warp.product_1[23]`` (``operand_a1[1]``)
     - +0.330
     - +0.052
     - +0.329
     - +0.236
     - A
   * - ``u_warp.product_1[32]`` (``operand_a1[1]``)
     - +0.395
     - +0.139
     - +0.394
     - +0.278
     - A

The flow's own ten worst are the same endpoints, less ``product_1[32]`` and
with ``u_warp.product_1[22]`` (+0.120 flow, +0.412 sign-off).

**A, extraction.** Given sign-off's SPEF, the flow's timer agrees with
sign-off within 3 ps on all 194 register endpoints that both lists hold, so
every register path difference comes from the wires. The flow's extraction
and sign-off's read the same rules file, but the flow's gives small nets
more capacitance (median +14% at the slow corner, +10% at the fast) and the
large clock trunks less (median -6% on the 163 clock nets over 50 fF). On
``product_1[27]`` the data path is 0.334 ns longer (11.594 against
11.260 ns) and the launch clock 0.062 ns earlier, which the capture side
partly returns. The ten worst register endpoints read 0.20 to 0.33 ns worse
than sign-off, and never better.

**B, common path of the port budgets.** ``frame_call[7]`` to ``frame_ready``
is the one path from an input to an output. Both budgets count from the
same register clock pin (``-reference_pin``, from ``at_mean_arrival``).
Sign-off takes that pin's late arrival at both ends. The flow's timer takes
the late arrival for the input and the early one (5% less) for the output,
and gives no common-path credit between the two, so the required time falls
by 0.417 ns (4.383 against 3.966 ns of latency). A path launched by a
register into an output gets credit for the clock path that the register
shares with the reference pin (0.371 ns on ``s_axi_rvalid``), and the AXI
outputs read 0.026 to 0.087 ns worse than sign-off, which is the early
derate on the part that is not shared.

Common clock path credit
~~~~~~~~~~~~~~~~~~~~~~~~

The flow gives credit for the common part of launch and capture clock paths
at every stage that we looked at. ``::sta_crpr_enabled`` is 1 and the mode
is ``same_pin`` by default, as in sign-off, and the reports show it:

.. list-table::
   :header-rows: 1

   * - Session
     - Credit on the worst warp path
   * - Clock tree stage, slow and fast loaded, placement estimates
     - 0.275 ns (``product_0[27]``)
   * - Route database, slow and fast loaded, extracted
     - 0.369 ns (``product_1[27]``)
   * - ``flow/timing_routed.tcl``, slow alone
     - 0.369 ns (``product_1[27]``), sign-off 0.375 ns

Loading both corners changes nothing else: the two-corner session gave the
same slacks as the one-corner sessions within 1 ps, except the AXI outputs,
whose reference pin is chosen nearest the mean at both corners and moved
``s_axi_rdata[26]`` by 0.062 ns.

Hold at the fast corner
-----------------------

.. list-table::
   :header-rows: 1

   * - Endpoint (start)
     - Sign-off
     - Extracted
     - Timer only
     - Global route
     - Cause
   * - ``u_regfile.done_toggle_seen`` (``done_toggle``)
     - +0.074
     - +0.039
     - +0.074
     - +0.190
     - C, D
   * - ``u_regfile.core_live_seen`` (``core_live``)
     - +0.094
     - +0.062
     - +0.094
     - +0.213
     - C, D
   * - ``u_regfile.access_word[5]`` (``s_axi_araddr[7]``)
     - +0.098
     - +0.102
     - +0.098
     - +0.091
     - E
   * - ``u_regfile.access_word[11]`` (``s_axi_awaddr[13]``)
     - +0.099
     - +0.104
     - +0.099
     - +0.083
     - E
   * - ``u_regfile.access_word[7]`` (``s_axi_awaddr[9]``)
     - +0.100
     - +0.103
     - +0.100
     - +0.082
     - E
   * - ``u_regfile.access_word[9]`` (``s_axi_awaddr[11]``)
     - +0.106
     - +0.110
     - +0.106
     - +0.084
     - E
   * - ``u_regfile.access_word[8]`` (``s_axi_awaddr[10]``)
     - +0.107
     - +0.112
     - +0.107
     - +0.086
     - E
   * - ``u_regfile.access_word[3]`` (``s_axi_awaddr[5]``)
     - +0.108
     - +0.114
     - +0.108
     - +0.122
     - E
   * - ``u_intake.gen_record[0].shell[22]``, scan input (``gen_record[2].shell[30]``)
     - +0.109
     - +0.112
     - +0.109
     - +0.133
     - E
   * - ``u_regfile.access_word[4]`` (``s_axi_awaddr[6]``)
     - +0.109
     - +0.114
     - +0.109
     - +0.091
     - E

The flow's own ten worst add ``u_regfile.request_toggle`` (+0.096 flow,
+0.125 sign-off) and two scan inputs in the output queue. With sign-off's
SPEF the timer again matches sign-off within 0.3 ps on all 199 shared
endpoints.

**C, extraction of the clock trunks.** The two worst cross from
``core_clk`` to ``axi_clk``, where no clock path is common. The flow reads
the large ``core_clk`` trunks lighter, so the launch clock arrives 0.030 ns
early (1.377 against 1.407 ns at ``done_toggle``) and the ``axi_clk``
capture 0.009 ns late.

**D, global-route estimates of the clock trees.** The route stage repairs
on estimates, which give every corner the same layer values
(``setRC.tcl``, clock wires as met3). At the fast corner they put the
``core_clk`` register mean at 1.675 ns, against 1.478 ns extracted, and
``axi_clk`` at 1.445 against 1.414 ns. The crossings into ``u_regfile``
(``done_toggle_seen``, ``core_live_seen``, ``request_toggle``) therefore
read 0.116 to 0.124 ns better than sign-off there. No other of the 187
shared endpoints under 0.3 ns reads more than 0.024 ns better.

**E, small differences.** The remaining endpoints move by 0.003 to
0.006 ns with the flow's extraction, and by -0.022 to +0.024 ns under
global-route estimates.

Settings that agree
-------------------

These were checked and cause no difference. The derates (5% on cells and
nets, 10% on the SRAM view and its checks) come from the one SDC, and the
timer-only runs match sign-off, so they are applied alike. The flow's SRAM
view lacks only the 0.04 ns transition limit, which no arc reads. The
extraction rules in ``flow/config.mk`` (``RC_RULES_SLOW``, ``_TYPICAL``,
``_FAST``) are the max, nom and min files that sign-off reads. Sign-off sets
the kit's cut resistances before it extracts, and so does
``flow/timing_routed.tcl``, but with the flow's extraction they move no
setup endpoint at the slow corner by more than 0.003 ns. The SPEF is read before the SDC
and again after it, as sign-off does. Read only after the SDC, the port
budgets were counted from a reference pin chosen without wires, and
``frame_ready`` read 0.026 ns worse.

The margins
-----------

The claims in the floorplan document's repair margins hold only in part.
The 0.45 ns is the ``frame_ready`` path alone (0.429 ns here, and
0.454 ns in a session that read the SDC before the wires, as the clock
report does), and the
credit that is missing there is between two port budgets, not between
register clocks. The 0.33 ns on the warp multiplier is true (0.332 ns), and
comes from the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Setting
     - Now
     - Proposed
     - Reason
   * - ``SETUP_SLACK_MARGIN``
     - 0.05 ns
     - 0.05 ns
     - Global-route estimates, which the last repair uses, read every one of
       the 86 register endpoints within 1 ns of failing at sign-off as
       worse than sign-off (by 0.005 to 0.45 ns), so the margin need not
       cover an optimistic estimate. It is kept for what detailed placement,
       antenna repair and routing change after repair. The worst endpoint
       reads 0.005 ns pessimistic there and ended at +0.013 ns at sign-off.
   * - ``HOLD_SLACK_MARGIN``
     - 0.1 ns
     - 0.15 ns
     - Global-route estimates read the ``core_clk`` to ``axi_clk`` crossings
       up to 0.124 ns better than sign-off at the fast corner (D). A 0.1 ns
       margin can leave such a path at -0.02 ns. 0.15 ns covers it with
       0.026 ns to spare. All other endpoints stay within 0.024 ns.

``frame_ready`` will still read about 0.42 ns worse than sign-off in every
flow session (B), and repair spends effort on a path that passes. No margin
mends that, and the setup margin should not be raised for it.

Not run
-------

- The comparison was not repeated on the routed layouts of release 1.1,
  which were made with the proposed margins and an ECO stage on extracted
  wires (``runs/eco_routed.rst``). Their flow and sign-off slacks are in
  ``runs/runs.rst``.
- The shift mode and the typical corner were not compared endpoint by
  endpoint. The typical worst setup of +0.908 ns against sign-off's
  +1.138 ns was not traced, though the timer alone reads +0.907 ns there,
  which points to B.
- The global-route and placement estimates were read on the route
  database after detailed routing, not in the route and clock tree stages
  before their repairs.
- Slew and capacitance limits were not compared between the two
  extractions.
- Why the flow's extractor gives small nets more capacitance and large
  trunks less than sign-off's, with the same rules, was not traced.
