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
     - Release 1.2
     - Release 1.3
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

Release 1.2 layouts
-------------------

We repeated the comparison on the two routed layouts of release 1.2 as
built from commit db113ad, the base (``build/flow/base/final``) and the
final revision (``build/flow/final/final``). Both come out of two ECO
rounds on extracted wires, so the last repair now reads the flow's own
extraction and not global-route estimates. Sign-off ran on both layouts as
they are, and its exported DEFs again equal the flow's in every component,
net and wire, apart from the two supply pins and the blockage line noted
above.

The db113ad layout of the final revision failed sign-off and was replaced
by the one built from commit 66b5ed7, with a third ECO round and channel 34
held to half full in global placement. The base came out of that build byte
for byte the same. The figures of the final revision below are those of
the db113ad layout unless a row names 66b5ed7 (see `The rebuilt final
revision`_).

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it gives
   * - ``make timing-routed NUM_CORES=3``, then the same with
       ``FLOW_VARIANT=final`` and the final revision's sources
     - The flow's timer on the flow's extraction, one session a corner,
       written to ``build/flow/VARIANT/timing_routed``.
   * - Whole sign-off runs (``build/signoff/smp_bank`` and
       ``build/signoff/smp_bank-final``)
     - Sign-off's slacks and SPEF files. The base ends ``SIGNOFF OPEN``
       (the die area goal only), the db113ad final revision ``SIGNOFF FAIL``
       on slack and electrical checks. The final revision's folder now
       holds the run of the 66b5ed7 layout.
   * - Scratch sessions of the flow's timer on sign-off's SPEF, each
       revision and corner
     - The timer alone, with the wires held equal.
   * - Scratch sessions on the route and final databases with
       ``estimate_parasitics -global_routing``, slow and fast loaded
     - What the route stage repairs on.
   * - The flow's extraction and sign-off's SPEF on the d180 trial of the
       final revision (``build/flow/d180_final``)
     - The case of ``u_ctx_ram4`` and ``u_regfile.response_data`` below.

A dry run of ``make timing-routed`` lists every layout stage, because the
input hash of each stage is remade on every call. The stored hashes matched
the present inputs for every stage of both revisions and each DEF was newer
than its hash, so no stage ran, and the two make logs hold only the three
timing sessions each. The slow and fast sessions of the base, then of the
final revision:

::

    timing final slow, common clock path credit 1 (same_pin):
    worst slack max 0.0293
    worst slack min 0.4916
    timing final fast, common clock path credit 1 (same_pin):
    worst slack max 1.4174
    worst slack min 0.1224

    timing final slow, common clock path credit 1 (same_pin):
    worst slack max -0.2679
    tns max -0.3777
    worst slack min 0.4896
    timing final fast, common clock path credit 1 (same_pin):
    worst slack max 1.3956
    worst slack min 0.1279

Worst slacks
~~~~~~~~~~~~

Worst slack over every endpoint in ns, flow (``make timing-routed``) against
sign-off (``worst`` rows of ``sta.tsv``).

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
     - Cause of the setup gap
   * - Base, slow
     - +0.029
     - +0.280
     - +0.492
     - +0.476
     - A, 0.251 ns
   * - Base, typical
     - +1.022
     - +1.236
     - +0.234
     - +0.249
     - B, 0.214 ns
   * - Base, fast
     - +1.417
     - +1.554
     - +0.122
     - +0.125
     - B, 0.137 ns
   * - Final db113ad, slow
     - -0.268
     - -0.168
     - +0.490
     - +0.469
     - A, 0.100 ns
   * - Final db113ad, typical
     - +0.973
     - +1.175
     - +0.233
     - +0.226
     - B, 0.202 ns
   * - Final db113ad, fast
     - +1.396
     - +1.525
     - +0.128
     - +0.128
     - B, 0.129 ns
   * - Final 66b5ed7, slow
     - -0.103
     - +0.269
     - +0.470
     - +0.450
     - B, 0.372 ns
   * - Final 66b5ed7, typical
     - +0.953
     - +1.172
     - +0.222
     - +0.223
     - B, 0.219 ns
   * - Final 66b5ed7, fast
     - +1.372
     - +1.512
     - +0.127
     - +0.123
     - B, 0.140 ns

No hold gap reaches 0.1 ns. At the slow corner the worst setup endpoints
are the engines' ``operand`` and the warp's ``product_1`` in the base
(sign-off's worst is ``gen_engine[0].u_engine.operand[28]``, flow +0.055)
and ``u_table_port.port0_data[40]`` in the final revision. At the typical
and fast corners ``frame_ready`` is the worst setup endpoint of both timers
in both revisions, so the gap there is B alone. This settles the typical
corner that release 1.0 left untraced. The hold endpoints that bind are
scan inputs in the output queue and the context port and the frame
registers of the intake, and the flow reads them within 0.025 ns of
sign-off at the fast corner.

Where the two part
~~~~~~~~~~~~~~~~~~

On sign-off's SPEF the flow's timer agrees with sign-off within 6 ps for
setup and 1 ps for hold on every path between registers and macros that
both lists hold (87 to 144 endpoints a check, of the 200 to 206 that
both lists share), so apart from the ports every difference is again in
the wires.

**A, extraction.** The flow's extractor still gives small nets more
capacitance and large clock nets less, by much the same amounts as in
release 1.0:

.. list-table::
   :header-rows: 1

   * - Nets, slow corner
     - Base
     - Final
   * - Signal nets under 20 fF (about 20,000)
     - +23%
     - +23%
   * - Clock nets over 50 fF (86 and 108)
     - -6.2%
     - -4.0%

At the fast corner the same figures are +20% and -9.0% (base) and +20%
and -5.9% (final). On the slow paths the flow's data path is longer and
both clocks arrive earlier, and the earlier capture gives back only part of
the data:

.. list-table::
   :header-rows: 1

   * - Endpoint (slow, flow minus sign-off, ns)
     - Launch clock
     - Data path
     - Capture clock
     - Credit
     - Slack
   * - ``gen_engine[0].u_engine.operand[28]`` (base)
     - -0.088
     - +0.220
     - -0.084
     - -0.007
     - -0.225
   * - ``u_back_end.u_warp.product_1[31]`` (base)
     - -0.115
     - +0.292
     - -0.099
     - -0.010
     - -0.287
   * - ``u_back_end.u_warp.product_1[28]`` (final)
     - -0.123
     - +0.224
     - -0.117
     - -0.011
     - -0.227
   * - ``u_table_port.port0_data[40]`` (final)
     - -0.076
     - +0.060
     - -0.109
     - -0.007
     - -0.100

Of sign-off's ten worst setup endpoints at the slow corner, those behind
registers read 0.10 to 0.30 ns worse with the flow's extraction. Two clock
gate enables are the exceptions. ``u_intake.gen_record[1].u_frame_gate``
(base), fed from the frame port, reads the same, and
``u_output_queue.gen_entry[6]`` (final) reads 0.039 ns better.
``port0_data[40]`` differs in its make-up. Its data path crosses the
detoured net described below, which the flow reads at 417 fF and 3.96 kOhm
against sign-off's 388 fF and 4.02 kOhm, and most of its gap is the capture
clock, whose branch leaves the launch branch at
``clkbuf_0_clock_zone_34_east``.
The path starts at a table SRAM, so its figures are estimates. A few AXI
read-data registers on ``core_clk`` to ``axi_clk`` paths read up to
0.17 ns better than sign-off at the slow corner, all with more than 6 ns of
slack.

**B, port budgets.** ``frame_ready`` reads 0.403 ns (base) and 0.387 ns
(final) worse than sign-off at the slow corner, 0.214 and 0.202 ns at
typical, and 0.137 and 0.129 ns at fast. The timer alone reads the same.
On the base at the slow corner both timers count the input budget from a
reference arrival of 4.163 ns, and for the output budget sign-off takes
4.164 ns where the flow's timer takes the early arrival, 3.767 ns. The AXI
outputs read 0.01 to 0.06 ns worse for the same reason, and the
output holds of the symbol port up to 0.21 ns worse (``sym_q[7]``, base,
typical). None of these is near failing at sign-off.

The case of ``u_ctx_ram4`` and ``response_data``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the d180 trial of the final revision the flow read
``u_ctx_ram4.u_macro/dout1[17]`` to ``u_regfile.response_data[17]`` at
-0.682 ns at the slow corner, and that trial's sign-off gave +0.084 ns. The
two figures belong to different databases and different endpoints. The
-0.682 ns is from the ECO stage's second extraction, of the database after
the first round (``build/flow/d180_final/eco/eco.slow.setup_ends.rpt``),
where a slew buffer on that path drove 493 fF with a 1.45 ns transition.
The second round buffered that net again (217 um of wire in the final
database), and on the final database the flow reads the path at +1.169 ns
and sign-off at +1.247 ns (+1.248 ns for the timer alone). The +0.084 ns
of that sign-off run is ``gen_engine[1].u_engine.operand[26]``, which the
flow reads at -0.165 ns and the timer alone at +0.082 ns, so it is A.

On the release layouts the gap does not show. The worst path from
``u_ctx_ram4`` to ``response_data`` reads at the slow corner:

.. list-table::
   :header-rows: 1

   * - Revision, endpoint
     - Flow
     - Timer on sign-off's SPEF
     - Sign-off
   * - Base, ``response_data[8]``
     - +1.124
     - +1.156
     - +1.157
   * - Final, ``response_data[6]``
     - +0.984
     - +1.023
     - +1.021

The 0.03 to 0.04 ns that remain are A. The first-round database of the
trial was replaced by the second round, so the -0.682 ns path was never
timed on sign-off's wires.

The final revision's failing path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off failed the db113ad layout of the final revision on the same path
that the flow reads worst, and on slew and capacitance at its buffers::

    fail setup/func/ss_100C_1v60: -0.16757 ns (at least 0), u_tbl_ram1.u_macro/dout0[8] to u_table_port.port0_data[40]$_DFF_P_/D; 1 of 8338 endpoints miss, by 0.1676 ns in all
    fail slew/func/ss_100C_1v60: 13 pins over; worst load_slew99416/A 3.295 ns (at most 0.75), load_slew99415/X 2.933 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 4 pins over; worst load_slew99415/X 389.6 fF (at most 198.7), load_slew99417/X 465.2 fF (at most 353.4)

This is not a gap between the timers. The buffers ``load_slew99415`` to
``load_slew99418`` were added by the second ECO round, and the router then
took two of their nets far round in the east half of channel 34, between
the context and table rows. ``load_slew99415`` and ``load_slew99416``
are placed 74 um apart and the net between them is 2,419 um long
(1,265 um on met1 and 811 um on met2). The net from ``load_slew99417`` to
``load_slew99418``, 154 um apart, is 2,525 um long. In these layouts
the second round was the last, so nothing timed its wires before sign-off,
and the flow's own reading of -0.268 ns only shows in
``make timing-routed``. No repair margin covers a detour of this size.

The rebuilt final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 66b5ed7 layout of the final revision was timed with ``make
timing-routed FLOW_VARIANT=final NUM_CORES=3`` and the final revision's
sources, once the stored input hash of every layout stage of both revisions
had been found equal to its present inputs, so no stage ran. Its whole
sign-off run ends ``SIGNOFF OPEN`` and the revision is not signed off. Setup
and hold pass, and two items miss::

    fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew104011/A 0.7722 ns (at most 0.75)
    fail die_area_um2: 3.9818e+06 (at most 3.296e+06)

The slew miss shows in the shift mode as well. The flow's worst setup
endpoint is ``frame_ready`` at every corner, so each gap in the table above
is B. The flow's worst register endpoint at the slow corner is
``u_regfile.response_data[25]`` at +0.005 ns, which sign-off puts at
+0.323 ns. That gap of 0.318 ns is larger than any register gap of the
db113ad layouts, and it is traced in
`The gap on response_data[25]`_. Sign-off's worst path, from
``u_ctx_ram5.u_macro/dout1[5]`` to ``u_regfile.response_data[5]`` at
+0.269 ns, reads +0.248 ns in the flow. It starts at an SRAM, so both
figures are estimates.

The two detoured nets are gone. No cell from ``load_slew99415`` to
``load_slew99418`` is left in ``build/flow/final/final/smp_bank.def``, the
path from ``u_tbl_ram1.u_macro/dout0[8]`` to ``port0_data[40]`` now runs
through two inverters on 6, 295 and 680 um of wire, and no net with all its
cells in the east half of channel 34 is longer than 734 um. Placement
changed as well, so this layout does not show whether the third round alone
would have removed them. The slew pin that is left lies elsewhere, on the
net from ``load_slew73017`` in the spine beside row 2 to ``load_slew104011``
in channel 23, whose cells are 629 um apart and whose wire is 1,888 um long.

The margins in 1.2
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - What release 1.2 shows
     - Holds
   * - ``SETUP_SLACK_MARGIN`` 0.05 ns
     - The reason given for it no longer holds. On the final database,
       global-route estimates read 22 of the base's 60 endpoints under 1 ns
       at sign-off as better than sign-off, by up to 0.244 ns
       (``u_context_port.read_call[4]``, +1.121 against +0.877), and 3 of
       the final revision's 99 by up to 0.030 ns. On the route database the
       most is 0.204 ns (base) and 0.078 ns (final). Every endpoint so read
       has at least 0.48 ns at sign-off, and the last setup repair is now
       the ECO on the flow's extraction, which reads no register endpoint
       under 1 ns better than sign-off by more than 0.001 ns. The one
       exception is the enable of clock gate
       ``u_output_queue.gen_entry[6]``, 0.039 ns better (+0.335 against
       +0.295, final), which the ECO's setup margin of 0 does not cover.
     - Yes, through the ECO stage
   * - ``HOLD_SLACK_MARGIN`` 0.15 ns
     - Global-route estimates read fast-corner hold at most 0.021 ns (base,
       ``u_regfile.axi_state[0]``) and 0.054 ns (final,
       ``u_regfile.access_word[7]``, +0.237 against +0.183) better than
       sign-off. The crossings into ``u_regfile`` that set the margin in
       release 1.0 now have 0.24 to 0.44 ns of hold at sign-off. At the
       slow corner the estimates read up to 0.172 ns better, where sign-off
       gives at least 0.47 ns.
     - Yes, 0.096 ns to spare
   * - ``ECO_HOLD_MARGIN`` 0.05 ns
     - The flow's extraction reads fast-corner hold at most 0.011 ns (base)
       and 0.023 ns (final, the scan input of
       ``u_context_port.gen_stage[4].word[31]``, +0.151 against +0.128,
       sign-off's worst hold) better than sign-off. At the slow corner it
       reads up to 0.061 ns better on the same pin, at +0.558 ns.
     - Yes, 0.027 ns to spare

The settings were left as they are.

The gap on ``response_data[25]``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the 66b5ed7 layout of the final revision the flow reads
``u_regfile.response_data[25]`` at +0.005 ns at the slow corner and
sign-off at +0.323 ns. The endpoint is the data input of a ``core_clk``
register (``sdfxtp_1``) of the register file, and its worst path starts
at ``u_regfile.access_word[0]``, an ``axi_clk`` register, so it is a
one-cycle path from ``axi_clk`` to ``core_clk`` with 0.514 ns of
uncertainty. We timed it four ways:

.. list-table::
   :header-rows: 1

   * - Session
     - Slack (ns)
   * - Flow's timer on the flow's extraction (``flow/timing_routed.tcl`` replayed, cut resistances set)
     - +0.0049
   * - Flow's timer and extraction on sign-off's exported DEF
     - +0.0049
   * - Flow's timer on sign-off's SPEF
     - +0.3217
   * - OpenROAD replaying sign-off's timing session on sign-off's SPEF
     - +0.3227

The replay of sign-off gives its worst slacks to 0.1 ps (+0.2695 and
+0.4501 ns), so it stands for sign-off in what follows. Both sides read
the same SDC, with the same 5% derates on cells and nets, 10% on the SRAM
view and its checks, one corner a session, the slow Liberty, the typical
SRAM view (the flow's copy lacks only the 0.04 ns transition limit), the
kit's cut resistances and the SPEF before and after the SDC. Their timers
agree given the same wires, and the flow's database and sign-off's DEF
extract alike (every endpoint within 0.1 ps). The whole gap is the
extraction.

Stage by stage, flow against sign-off, in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Sign-off
     - Difference
   * - ``axi_clk`` pin and the eleven ``clkbuf_4`` of the root chain
     - 2.464
     - 2.438
     - +0.026
   * - ``axi_clk`` root buffer, ``u_access_gate`` and two buffers to the register
     - 1.188
     - 1.188
     - +0.001
   * - ``access_word[0]`` clock to output
     - 0.660
     - 0.656
     - +0.004
   * - Data path, 32 cells
     - 10.320
     - 10.123
     - +0.197
   * - Data path, 33 wires
     - 0.132
     - 0.143
     - -0.011
   * - Data arrival
     - 14.763
     - 14.548
     - +0.216
   * - ``core_clk`` pin and root buffer ``clock_trunk_root``
     - 0.487
     - 0.492
     - -0.005
   * - Trunk net ``clock_trunk`` to the south branch
     - 0.044
     - 0.066
     - -0.023
   * - South branch ``clock_trunk_south``
     - 0.628
     - 0.661
     - -0.033
   * - Net ``clock_trunk_south_taps`` to the tap
     - 0.043
     - 0.051
     - -0.008
   * - Tap ``clock_tap_12_west``
     - 0.449
     - 0.467
     - -0.018
   * - Below the tap (two tree levels, ``u_response_gate``, two leaves)
     - 1.986
     - 2.000
     - -0.014
   * - Capture clock at the register
     - 3.637
     - 3.737
     - -0.100
   * - Setup time
     - 0.475
     - 0.474
     - +0.002
   * - Slack
     - +0.005
     - +0.323
     - -0.318

The data path's cells are 6 ps slower on average (up to 12 ps), because
the flow gives their nets more capacitance (794 fF against 772 fF over the 33 nets, median
+0.57 fF or +12%), while its wires are slightly faster (resistance 2% to
3% lower). The launching tree reads 0.026 ns late for the same reason:
its delay chain drives nets of 0.4 to 2.1 fF, and the flow adds 0.2 to
0.5 fF to each. The capturing tree reads 0.100 ns early, 0.086 ns of it
up to the tap, whose long nets get less capacitance in the flow. Some of
the nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Flow, fF
     - Sign-off, fF
   * - ``clock_trunk``, root to branches
     - 240.3
     - 266.5
   * - ``clock_trunk_south_taps``
     - 282.7
     - 303.5
   * - ``clock_zone_12_west``
     - 71.9
     - 77.0
   * - ``net76626``, the data path's largest
     - 155.5
     - 164.2
   * - ``_15878_``, a data net of the read mux
     - 0.77
     - 0.53
   * - ``axi_clk_delay73822``, in the root chain
     - 0.84
     - 0.50

Over the whole layout at the slow corner the flow's totals run +32% on
signal nets under 2 fF at sign-off, +18% from 2 to 5 fF, +10% from 5 to
20 fF and +3% from 20 to 50 fF. Above 50 fF more ground capacitance and
less coupling cancel. Clock nets over 150 fF come out 6%
light, and resistance about 3% low throughout.

This is cause A of release 1.0, and it applies broadly. Every path reads
its data slower in the flow, so setup reads worse and hold better. Where
launch and capture share the trunk, both clocks read early and the flow's
timer credits the common part, as on
``gen_engine[0].u_engine.operand[27]`` (+0.139 against +0.329 ns): data
+0.235 ns, launch clock -0.128 ns and capture clock -0.074 ns. A path from
``axi_clk`` to ``core_clk`` shares nothing, so the early capture clock and
the late launch add to the data, which makes these the largest gaps. On
hold the same shifts work the other way, and these paths read hold more
optimistically than any others. Flow less sign-off, over
the endpoints within 1.5 ns of failing setup at the slow corner and within
0.6 ns of failing hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - Check, launch to capture
     - Base
     - Final revision
   * - Setup, ``core_clk`` to ``core_clk``
     - 118 ends, -0.336 to -0.122
     - 185 ends, -0.307 to -0.097
   * - Setup, ``axi_clk`` to ``core_clk``
     - 1 end, -0.124
     - 13 ends, -0.338 to -0.196
   * - Setup, SRAM to ``core_clk``
     - 19 ends, -0.127 to -0.009
     - 21 ends, -0.163 to -0.022
   * - Setup, input port to register
     - 15 ends, -0.117 to -0.018
     - 16 ends, -0.062 to -0.028
   * - Setup, input port to clock-gate enable
     - 23 ends, -0.114 to +0.001
     - 28 ends, -0.041 to +0.030
   * - Hold, ``core_clk`` to ``core_clk``
     - 5,556 ends, -0.035 to +0.042
     - 6,153 ends, -0.057 to +0.035
   * - Hold, ``axi_clk`` to ``core_clk``
     - 144 ends, +0.019 to +0.070
     - 130 ends, +0.022 to +0.085
   * - Hold, ``core_clk`` to SRAM
     - 284 ends, -0.025 to +0.034
     - 272 ends, -0.029 to +0.027
   * - Hold, ``core_clk`` to ``axi_clk``
     - 2 ends, -0.038 to -0.034
     - 3 ends, -0.050 to -0.033
   * - Hold, input port to register
     - 312 ends, -0.048 to +0.023
     - 309 ends, -0.044 to +0.034

No setup endpoint within 1.5 ns of failing lies at the typical or fast
corner. The flow reads every register endpoint in the setup table worse
than sign-off. Only the enables of clock gates fed from the frame and
symbol ports read up to 0.030 ns better, and they have 0.48 ns or more at
sign-off. On hold the flow is optimistic by up to 0.085 ns on paths from
``axi_clk`` to ``core_clk``, and by up to 0.042 ns elsewhere. The ECO
stage loads the slow and fast corners in one session, and there the
register endpoints read within 5 ps of the one-corner sessions (the port
budgets move by up to 0.19 ns, cause B).

We tried the extractor's own settings for context depth, coupling reach
and pricing, and its older engine versions. None matched sign-off, and the
closest still read ``response_data[25]`` 0.236 ns low. The flow's timer
on sign-off's SPEF reads every register endpoint's slow-corner setup
within -0.023 to +0.003 ns of sign-off, so routed timing on sign-off's
extraction would remove cause A. That was not tried in the flow.

Slew is near. Of the pins over 0.6 ns at sign-off the flow reads between
0.913 and 1.078 times sign-off's slew, so a pin that design repair leaves
at 0.675 ns (10% under the limit) reads at most 0.739 ns at sign-off. The
one pin over the limit, ``load_slew104011/A`` (0.772 ns at sign-off),
reads 0.746 ns in the flow, over the ECO's target, on a net of one load
that the ECO does not split.

Margins
~~~~~~~

Release 1.3 takes these margins into ``flow/config.mk``. Only the ECO's hold
margin changes.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.2
     - Release 1.3
     - Reason
   * - ``SETUP_SLACK_MARGIN``
     - 0.05 ns
     - 0.05 ns
     - The ECO's setup repair, with no margin, reads every register
       endpoint near failing 0.01 to 0.34 ns worse than sign-off. The
       clock-gate enables behind the ports read up to 0.030 ns better, and
       this margin of the route stage keeps them clear. A negative margin
       for the pessimism would not be safe, since it is as small as
       0.009 ns on paths from the SRAMs.
   * - ``HOLD_SLACK_MARGIN``
     - 0.15 ns
     - 0.15 ns
     - Not measured again. The route stage repairs on global-route
       estimates, which release 1.2 read at most 0.054 ns better than
       sign-off, and the ECO repairs after it.
   * - ``ECO_HOLD_MARGIN``
     - 0.05 ns
     - 0.10 ns
     - The flow's extraction reads fast-corner hold from ``axi_clk`` to
       ``core_clk`` up to 0.085 ns better than sign-off, the mirror of the
       setup gap on ``response_data[25]``. A path repaired to 0.05 ns could
       end at -0.035 ns at sign-off. The 0.023 ns found on the db113ad
       layouts came from the 100 worst endpoints of each path group, and
       over 5,000 endpoints hold less than these paths at the fast corner.
       The least flow hold at the fast corner on these layouts is 0.122 ns
       (base) and 0.127 ns (final), so 0.10 ns adds no buffer to them.
   * - ``REPAIR_SLEW_MARGIN``
     - 10%
     - 10%
     - The flow reads slews over 0.6 ns down to 0.913 times sign-off's,
       which 10% covers. The pin over the limit needs a repeater on its
       one-load net, not a margin.

Not checked in 1.2
~~~~~~~~~~~~~~~~~~

- The shift mode was not compared.
- The comparisons of the release 1.0 and db113ad layouts held 100
  endpoints a path group, about 200 endpoints in all. That of the 66b5ed7
  layouts above covers every endpoint.
- The estimates were read on the route and final databases after detailed
  routing, not in the route stage before its repair, and the placement
  estimates of the clock tree stage were not read at all.
- The -0.682 ns path of the d180 trial could not be timed on sign-off's
  wires, since its database no longer exists.
- The cause of the two detoured nets in the router was not traced.
- On the 66b5ed7 layouts the global-route estimates were not read again,
  and the ECO's margins were judged on the final databases, not on the
  databases that each ECO round repaired.
- Why the flow's extractor gives small nets more capacitance and long nets
  less than sign-off's, with the same rules, is still not known. It was
  measured, not explained.
- On sign-off's own SPEF the flow's timer reads the slow-corner hold of
  ``u_regfile.request_toggle`` 0.118 ns lower than sign-off, on the safe
  side. That was not traced.
