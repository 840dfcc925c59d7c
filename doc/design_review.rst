Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only, working concrete cases through it and recomputing its budgets.
Rows R18 to R26 come from the same kind of review of the changed clock plan
of release 1.1 (:doc:`floorplan`, Clock entry), on the requirements and the
plan documents alone. Rows R27 to R29 come from the same review of the
changed data flow of release 1.2, in which the back end reads the context at
hand-off. Rows R30 to R38 come from the same review of release 1.6's
gating of the SRAM port clocks and of the table port's read registers
(:doc:`specification`, SRAM clocks), on the requirements, the change and the
SRAM's locked simulation model alone. Rows R39 to R43 come from the same
review of the AXI slave's change to make each access at its handshake edge,
with the five-stage core reset (:doc:`interface`, Resets), on the
requirements, the plan, the change and the interface alone. Each
finding below gives the failing case, its severity, what the design does about
it, and the testbench run or flow run that covers it. Testbench runs are named
by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An AXI reset falling just before a core edge clears the request toggle and address registers mid-cycle, so the core writes a table or context word from a half-cleared address. A core reset can leave the AXI side with two responses or none.
     - serious
     - Each reset is asserted and released on edges of its own clock by ``reset_sync``, both clocks run during reset, each side ignores the other's toggles while the other is in reset, and an AXI reset cancels an access the core side holds. A core reset answers a taken access with SLVERR.
     - ``reset_sweep``: each reset alone, at its minimum length, started in every core cycle of a window read and write, checking one response per access, no hang and no SRAM word changed except by completed writes
   * - R2
     - An AXI context write that lands while a frame of the same call is in flight is either read as undefined data (same word, same cycle on the two ports) or overwritten by the frame's write-back after it was answered OKAY.
     - serious
     - A call is busy from its context read to its write-back. Acceptance and context writes are decided in one core stage, and a write to a busy call, or to the call accepted in that cycle, waits and keeps the call busy until it lands.
     - ``collisions``: context writes to busy calls, to calls accepted in the same cycle and to idle calls, checked word by word against the model; ``traffic``: context writes to idle calls under sustained load. AXI context reads now use port 1, so ``collisions`` also sweeps a read across the cycle of that call's write-back, which must wait a cycle. The SRAM model fails any same-word write and read in one cycle
   * - R3
     - An invalid profile code, an unloaded context or a zeroed table keeps the compare true, so the search circles the table space for ever, one engine is lost and that call blocks the frame port.
     - serious
     - Every loop is bounded by its profile and a step counter. Invalid codes, invalid descriptors, residues at or above the total, exhausted loops and zero divisors give an error frame: eight zero symbols, the context unchanged and one count in ERRORS, within 640 cycles.
     - ``errors``: codes 6 and 7, unloaded contexts, invalid descriptors, zeroed tables and residues at and above the total, with bounded completion and the other calls' throughput checked
   * - R4
     - After an AXI reset alone, or with both resets released together, frames run on the register file's reset values while the tables still hold the old profile.
     - serious
     - The enable and the profile descriptors are core-domain registers written through the request path, so an AXI reset alone changes none of them.
     - ``axi_reset``: AXI reset alone in mid-traffic with symbols checked against the model without reloading; ``reset_sweep``: both resets released together with a frame offered in the first cycle
   * - R5
     - An asynchronous reset clears the address registers of a write-back while the chip select and write enable are still active on a long net, so a call's words land at address 0.
     - moderate
     - Every register that drives a macro pin takes the synchronized reset, and the reset state idles the macros.
     - CI script that traces the registers behind each macro pin in the synthesized netlist and fails on one reset from a raw reset pin (seen to fail on a patched netlist); ``core_reset``: core reset at every offset around a write-back, each context wholly old or new; ``handoff_core``, ``handoff_axi``, ``handoff_both`` (second tests of ``core_reset``, ``axi_reset`` and ``reset_sweep``): each reset kind's first edge swept over every cycle of the back end's hand-off read and its write-back, with the context read back against the rule of :doc:`interface`
   * - R6
     - An AXI table write on port 0 to the word that an engine reads on port 1 in the same cycle returns undefined data, which ends up in the call's state.
     - moderate
     - ``table_port`` compares each port-0 write address with the port-1 read of the same macro and holds the write while they match, so the read gets the old word.
     - ``context_atomic``: its first part rewrites the active profile's tables with their own values during traffic, results equal to the model, and the SRAM model's collision check
   * - R7
     - With the first orientations an east-column macro's port-1 address pins faced the die edge, 1,110 um from the engines, and a flush edge left port-0 clock and select pins unreachable.
     - serious
     - Orientations are fixed per column (west R0, MX in row 5; east MY, R180 in row 5), so port-1 side pins face the spine. The south and north edge channels are at least 20 um high. The outline leaves no width for 20 um west and east edge channels, so the columns stand against the core's sides and their port-0 side pins are reached through the strip to the die edge, at least 10 um of routing with no rows (:doc:`floorplan`). The spine is sized from global route.
     - Global route at placement and the routed layout's pin access (``runs/floorplan_outline.rst``); the CI floorplan check on orientations, side strips and channel heights
   * - R8
     - A channel facing two port-0 edges carries 144 wires against 88 met3 tracks, plus the frame pins.
     - serious
     - Rows 1 to 4 face port 0 south and row 5 north, so no channel faces two port-0 edges. Frame pins are split over the intake's channels, and each channel is sized from a written track budget.
     - Track budget in :doc:`floorplan`; global route with no overflow and the committed congestion map
   * - R9
     - A two-engine netlist of 34,000 cells makes the cell-count rule pick three engines, 4,500 more cells, though two already meet the rate.
     - moderate
     - Kept. Both counts are accepted architectures, the third engine is working logic that adds throughput margin, and the outline is fixed from the frozen netlist.
     - First synthesis record in ``runs/``, with both counts and the choice
   * - R10
     - The grid was fed at the north edge, which abuts the receive bank and has no pins.
     - moderate
     - Met5 is fed at the west and east edges and met4 at the south edge only.
     - Sign-off IR-drop run with those feed points, and the drop read at the north end of the spine
   * - R11
     - The loop budget took a 0.5 ns clock-to-output, left out the scan mux and trusted the SRAM's typical-only timing.
     - moderate
     - The budget uses 0.75 ns scan-flop clock-to-output and keeps margin for a 1.2 ns macro access. Every figure that rests on the SRAM's timing is marked as an estimate.
     - Placed timing run at the slow corner with scan flops, clock gates, OCV and uncertainty, with the loop path's report in ``runs/``
   * - R12
     - ``axi_clk`` has its own pin, and a divider and chip routes outside the block can deliver it late against ``core_clk``. With 50 ps of hold uncertainty, a core register closed to zero hold slack into the AXI domain captures new data one edge early.
     - serious
     - The skew between the two clock pins is limited to 0.15 ns at every corner (:doc:`integration`). The constraints add 0.15 ns to the setup and hold uncertainty of every path between ``core_clk`` and ``axi_clk``.
     - Placed timing in ``func`` with the added uncertainty (placement run 31, ideal clocks: worst hold between the domains +0.06 ns from core to AXI and +0.78 ns from AXI to core, worst setup +0.47 ns); sign-off timing after the tree is still to run. The limit is stated to chip integration
   * - R13
     - A setting write (CTRL, a descriptor, in the final revision a span gain) offered as the core reset acted completed its handshake one or two core cycles into the reset, and was then dropped and answered SLVERR. The AXI port took a transfer while the logic behind it was in reset.
     - serious
     - The core reset passes four stages, and the AXI side takes no access once the second stage has fallen, so no handshake completes inside a core reset. A register access takes two core cycles, so every one taken before the warning is done before the reset acts, and the reset then returns the setting to its reset value like every other (:doc:`interface`, Resets).
     - ``core_reset``: setting writes offered in each cycle around a core reset, each either refused until the reset has ended or done before it, and the registers read back after the reset
   * - R14
     - The interface said that each side takes the other's toggle as its own on leaving reset. Taken literally, both sides swap toggles when the two resets end at one edge, and the core does an access that nobody made. After an AXI reset alone with the completion toggle at 1, the cleared request toggle differs from it in the same way.
     - serious
     - The RTL already follows a rule without that fault, and the documents now state it: the core side copies the request toggle in its second cycle out of reset, the AXI side copies the completion toggle only once the core side has made its copy, and neither side acts on the toggles while the other is in reset. Whichever side leaves reset last takes the other's toggle, and the core side does when both leave at one edge.
     - ``reset_random``: random start, both resets at their minimum length, alone and together, ending in each order and at one edge, and in each cycle of a transfer between the clocks, with no word or response that no access asked for; ``axi_reset``: AXI reset alone with the toggles at 1
   * - R15
     - Context words were written to the SRAM one AXI write at a time, so a frame accepted between the writes of a load ran on words 0 to 2 new and 3 to 5 old.
     - serious
     - Writes of words 0 to 4 are staged in the core domain, and the write of word 5 commits all six words to their six macros at one edge. Only the commit meets frames, and the busy rules apply to it. Reads return the stored words, and either reset empties the buffer. Synthesis of the changed RTL gives 18,169 cells and 4,017 registers against 17,978 and 3,815 of the frozen netlist, most of it the buffer and the per-word write strobes.
     - ``context_atomic``: frames offered in each cycle of a six-word load, symbols checked against the model on the old and on the new context
   * - R16
     - With ``axi_clk`` at half the core clock, the AXI side decided its registered ready one AXI edge before the handshake from the core side's state. A core reset acting at the core edge between the two AXI edges let a window write complete its handshake one core cycle into the reset.
     - serious
     - The core reset's assertion reaches the AXI side two core cycles ahead: the core domain enters reset after the fourth stage, and the AXI side stops taking accesses when the second stage falls. The AXI outputs stay registered on ``axi_clk``. The minimum lengths stay at 8 core cycles and 8 AXI cycles, with their reasons restated for the new stages.
     - ``reset_sweep``: core reset started at every core edge of a window write and read, both phases against ``axi_clk``, with no handshake from core edge 5 of the reset until the core side runs again
   * - R17
     - The plan stated throughput only as 640 cycles per engine over the engine count. It gave no share to the back end, which takes one frame at a time, nor the cycles between an engine's hand-off and its next dispatch, so nothing showed the worst case inside 320 cycles a frame.
     - moderate
     - :doc:`specification` derives the budget (Throughput budget): an engine takes its search time plus 4 cycles from one dispatch to the next, the back end 83 cycles a frame, and three engines give at most 213 cycles a frame at the step counters' bound.
     - ``workload``: ``FIGURE cycles_per_frame 88.5``, and the derivation in the specification
   * - R18
     - The clock plan took the slow corner's register clock slew limit as 0.25 ns, from a ratio of 1.7 between the corners. At equal load the kit's clock buffers give 1.5 to 1.7 times, so 0.25 ns at the slow corner can be 0.16 ns at typical, over sign-off's 150 ps.
     - serious
     - The limit is 0.23 ns at the slow corner and the aim 0.18 ns (:doc:`floorplan`, Slew aim).
     - sign-off's clocks check (clock-pin slew at typical) on both revisions; ``runs/clock_tree.rst``, runs S1 to S3
   * - R19
     - The buffer target's reason counted 130 leaf buffers for 4,000 sinks in clusters of 32. At the slew aim a leaf reaches only 12 to 16 sinks.
     - moderate
     - The reason now counts from the built tree, about 7 sinks a leaf. The target of 1,000 stands.
     - the project's clock report (buffer count) on both revisions
   * - R20
     - The plan said ``axi_clk`` is built from its pin and gave no balance against ``core_clk``, whose registers are about 2 ns later, so every path from the AXI domain to the core would need that much hold padding.
     - moderate
     - The plan now states the delay buffers at the ``axi_clk`` root that bring its mean to within 0.1 ns of ``core_clk``'s at the slow corner, with a target for the difference.
     - the clock report's two means at every corner, and sign-off's arrival figures
   * - R21
     - The derate cost of the insertion delay was given as under 0.3 ns, but a path between the two branches shares only the root and loses about 0.37 ns at 4.2 ns.
     - minor
     - The reason is restated for paths between the branches.
     - sign-off's slack check
   * - R22
     - A register spread of 0.6 ns does not keep port registers within 0.5 ns of the mean, and the reason had setup and hold the wrong way round.
     - minor
     - Port registers have a target of their own (sign-off's 0.5 ns), and the reason is corrected.
     - sign-off's clocks check (port skew)
   * - R23
     - Moving a register into its band by its distance from the band lands outside the band when that distance is more than the band's height.
     - moderate
     - The distance is folded back into the band's height, so a member always lands inside, and the plan says so.
     - ``scripts/crossings.py --groups`` on the placed layouts, 0 of 6 groups across a row
   * - R24
     - The plan kept the records near the spine where the engines stand, but placed the engines with ``table_port`` in the channel of rows 4 and 5.
     - minor
     - The reason now names the engines' registers in the spine beside rows 4 and 5, which the records' wires reach up the spine.
     - ``runs/eco_routed.rst``, run E10
   * - R25
     - The trunk has no repeaters and the plan gave no figure for its slew.
     - minor
     - The plan gives it (up to 0.46 ns at the slow corner at the tap inputs, inside the SDC's 0.75 ns). No repeater was added.
     - the clock report, which fails on any tree pin over the SDC's limit
   * - R26
     - The repair-margin table gave a sink slew limit of 0.22 ns and the clock section 0.25 ns.
     - minor
     - One pair of values, 0.18 and 0.23 ns, in both places.
     - :doc:`floorplan`
   * - R27
     - The first draft of the change moved the records and the acceptance logic beside the table macros, but left the frame pins on the channel of rows 2 and 3. Row 3 then carries the 78 frame nets that the netlist loads, the 92-net hand-off (after synthesis trims the unused bits), the 44 nets of the back end's point-table reads and about 16 nets of the word-0 read, port-1 address and ``wb_valid``. That is about 230 nets by construction, against about 124 free tracks beside a row at the specification's outline and the 234 that a placement there (fp1) measured.
     - serious
     - The records and the acceptance stay in band 23 beside the frame pins, as the Zones rule of :doc:`floorplan` places them (``u_intake.gen_record[N]``), and only the flip-flop saving is taken. The records no longer hold the context. The new ``context_port`` unit and the back end sit among the context macros, and besides the hand-off only about 16 narrow nets run between them and the intake: the word-0 read request and call, the four word-0 bits, ``wb_valid``, the commit grant and the window's request, write flag, call and word.
     - The crossing table of ``make groute`` on the release 1.2 base: rows 1 to 5 crossed by 76 to 192 nets, no register group across a row (``runs/outline_attempts.rst``). The bench runs cover the function.
   * - R28
     - The first draft kept the write-back in the intake's write register, and the intake also held the staging buffer, the port-0 selects and the window read multiplexer, while the draft moved the intake beside the table macros and placed none of these. Followed as written, the 192-bit write-back crosses row 3 into the intake, 231 port-0 data, strobe, address and select nets cross back to the context macros, and the window multiplexer pulls all 192 read-data nets up as well, about 615 more nets across row 3.
     - serious
     - The port-1 read registers, the window read multiplexer, the staging buffer and the port-0 write register with its selects and strobes are in ``context_port`` beside the context macros with the back end. The write-back goes from the back end to ``context_port`` directly, and the intake keeps only the busy check, which reads ``wb_valid`` and the window's call, word, request and write flag and returns the commit grant.
     - ``context_atomic``, ``collisions`` and ``traffic`` for the function. For placement, the crossing table of ``make groute`` on the release 1.2 base, where row 3, between ``context_port`` and the records, is crossed by 167 to 192 nets against the 653 that a row of that floorplan carries.
   * - R29
     - At the specification's outline (variant fp1), ``scripts/crossings.py --units`` charges only 53, 41 and 52 of the 228, 234 and 273 nets across rows 2 to 4 to the records, so removing every record net would still leave 175, 193 and 221 against about 124 tracks. Most of the rest comes from units spread over two macro rows (the output queue 66 and 62 nets on rows 3 and 4, the precoder 43 on row 2). The 576 flip-flops with their multiplexer, gates and scan growth free about 17,600 um2, which lowers the row fill from 82.8% (``scripts/row_fill.py``) to about 78%, while that outline overflowed by at least 101,204 tracks and the first widened one (s180) still by 15,602.
     - moderate
     - The change does not bring the specification's outline back and should not be argued from it. The die-area miss stays in ``signoff/pending``, and the change is judged by what it does in the built floorplan, whose last overflow is the output queue in the east strip.
     - The attempts at the outline with the changed netlist (variants ``oa``, ``ob``, ``oc``): at least 63,372 tracks of overflow in every one, rows 67% to 90% full (``runs/outline_attempts.rst``).
   * - R30
     - If the tree balanced a port's clock gate as a plain sink, each macro pin would arrive a gate delay late, 0.36 to 0.41 ns at the slow corner and 0.12 ns at the fast one. Hold at the macro inputs would fall (``u_ctx_ram4`` ``din0`` from +0.165 to about +0.045 ns fast, and 174 of 570 macro inputs under 0.27 ns today, so hold repair would pad them in the crowded channels), and reads launched from the macro's falling edge would lose about 0.4 ns (``dout1`` to ``response_data`` from +1.02 to about +0.6 ns in the final revision).
     - moderate
     - The macro pin is the point the tree balances: the tree builder builds the trees behind the gates first, an early macro pin gets delay buffers behind its gate, and a gate that routing makes late moves up its tap tree with the ECO stage's rule for late gates. The specification states the enable's budget against the gate's earlier edge (0.6 to 0.8 ns of the selects' 1.5 ns and more).
     - The clock report's SRAM pins from the register mean and sign-off's hold at the fast corner and setup at the slow corner on both release 1.6 layouts (``runs/power.rst``, section Layouts)
   * - R31
     - The change gave 45.6 mW as the macros' power in release 1.5's report; the report gives 125.7 mW in the macros and 140.2 mW in all, 80 mW of which is the 8 mW a macro that sign-off adds and no gating changes.
     - moderate
     - The specification gives both figures and predicts the fall against each.
     - ``runs/power.rst``: the prediction from the access rates against sign-off's power check on the unchanged workload, both revisions
   * - R32
     - The change put each gate beside ``clk0`` on the macro's west side; the strip between a macro column and the die edge has no rows, ``clk0`` sits 41.5 um from the macro's corner, and the mirrored macros have the pins on other sides.
     - minor
     - Each gate stands in the channel row nearest its pin, in that pin's zone.
     - The clock tree stage's check that no clock net but the trunk has pins on both sides of a macro row, which stops the flow
   * - R33
     - The AXI-reset row said the selects stay idle; the core domain goes on with its frames, and one window access granted before the core side sees the reset completes.
     - minor
     - The row now says that the clocks follow the selects as in functional mode.
     - ``axi_reset`` and ``reset_sweep`` on the RTL and both netlists
   * - R34
     - The prediction counted a deselect edge after every table write on all four banks, since they share one write enable; about 0.005 mW too much.
     - minor
     - A bank counts no more write bursts than it has selects (``scripts/sram_clock_power.py``).
     - ``runs/power.rst``, prediction table
   * - R35
     - With a reset on the read registers' enables, a core reset that begins at the edge that samples a read clears the enable, and the register keeps the older word until the next read of that bank, up to 10 cycles after the reset in the review's simulation; the ungated register took the new word. No consumer takes it, since the engines, back end and window all reset at that edge.
     - moderate
     - The enables were to take no reset. The read-register gates were then withdrawn for this release, because the first base netlist with them placed the output queue below its pins and overflowed the east strip (:doc:`specification`, SRAM clocks), so the read registers stay on the ungated clock as in release 1.5.
     - Nothing left to cover: the registers are as in release 1.5, which ``core_reset``, ``reset_sweep`` and ``reset_random`` run on the RTL and both netlists
   * - R36
     - A mutant that holds an SRAM port gate's enable high, or drops a term that only stops clock edges (``wrote`` or the reset in a port's enable), changes only power: no run of the bench can fail on it, and the equivalence check proves the netlist equal to the gated RTL, not to an ungated one. The same held for the withdrawn read-register gates (``web0`` in their enable).
     - moderate
     - None in the design. Such a mutant is listed in ``tb/mutants.rst`` as equivalent wherever sign-off draws one; the bench is locked for this release, so no power-aware check is added to it.
     - Not covered by a test: listed as open in ``tb/mutants.rst``
   * - R37
     - The change said the search loop is not changed; its macro's clock pins are behind gates, so the clocks of the macro and of the registers on either side of it part at the gates and take some 0.02 to 0.04 ns more derate (about 0.04 to 0.07 ns with the withdrawn read-register gates as well), on a path that was the final revision's worst in release 1.2.
     - minor
     - The specification says so, and sign-off times the loop at the slow corner.
     - Sign-off's setup at the slow corner on both release 1.6 layouts
   * - R38
     - Cases worked through with no fault found: the enables' setup (table port-1 selects about 6.9 to 7.4 ns, port-0 selects about 0.65 to 1.26 ns) and hold (0.17 ns and more at the fast corner); read data held while a port's clock stops; the search loop; write then stop, a port-1 read of the written word 1, 2 and 10 cycles later, a port-0 read then stop, back-to-back writes, a write in the last cycle before a reset; the model's ``checked`` flag and unknown values before each port's first edge; scan shift, core and AXI resets alone and together, power-up in reset and ``test_mode``; two engines on one bank in consecutive slots, engine 2 beside a point read, a window read right after a window write of the same word.
     - none
     - None needed.
     - ``workload``, ``collisions``, ``core_reset``, ``axi_reset``, ``reset_sweep`` and ``reset_random`` on the RTL and both netlists; the scan shift and four-state simulations; sign-off's setup, hold and clock-gate checks at the slow and fast corners
   * - R39
     - A master that is reset between the edge at which the slave raises its readies and the handshake edge drops its valids (as the AMBA AXI protocol allows), yet the slave had already loaded the access and flipped its request toggle at the earlier edge, so a table write, a register write or a context commit with its staged words was done although no handshake took it, with the AXI reset alone or with both resets.
     - serious
     - The access registers and the request toggle load at the handshake edge, the core side does a register access at the core edge after it, and the core reset passes five stages so that a register access whose handshake completed up to core edge 4 of a core reset is still done before the core domain enters reset at edge 6.
     - ``axi_reset``: the three abandoned writes, each with the AXI reset alone and with both resets, checked unchanged by reading them back
   * - R40
     - An access near an AXI reset: a window access with its handshake at AXI edge 1, or one held from before, lands only if its port grants it at AXI edge 2 or the core edge after, and is cancelled otherwise. The interface gave no cut-off edge that a testbench could check.
     - moderate
     - The interface gives the edges (Resets, Accesses across resets).
     - ``reset_sweep`` and ``axi_reset`` on the RTL and both netlists
   * - R41
     - With the request toggle read straight by the core side, the clear of the toggle and of ``axi_live`` by an AXI reset reach ``pending`` through the flops' clear arcs, which the timer does not check. A skew between the two could let a cleared toggle pass for a request, and replay the last access.
     - minor
     - The synchronized AXI reset, a flop output whose path is timed, also gates ``pending``.
     - Sign-off's setup and hold at both corners, which time that path
   * - R42
     - The plan has the toggles registered at both ends and a two-stage synchronizer for each reset. The request toggle is now read by the core side with no register of its own, and the core reset has five stages. The module's header comment still said both toggles were registered at both ends.
     - minor
     - The specification (Clocks and resets) and the comments describe the crossing and the stages as built.
     - Sign-off's crossing and timing checks, and ``reset_random`` from random starts
   * - R43
     - Cases worked through with no fault found: a normal write and its response time; a master dropping its valids after the take, with and without a core reset; a core reset with AXI edges on even and on odd core edges, the last take at core edge 2 and the first handshake after release at core edge 10; window accesses granted at core edge 5; register accesses at AXI edges 1 and 2 of an AXI reset; both resets in either phase and released at one edge; random resets, drops and stalls over 12 seeds of 20,000 cycles; a random start; scan shift and ``test_mode``; the error-count and descriptor-copy edges.
     - none
     - None needed.
     - ``core_reset``, ``axi_reset``, ``reset_sweep`` and ``reset_random`` on the RTL and both netlists
