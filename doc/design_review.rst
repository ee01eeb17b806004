Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. Each finding below is a failing case that they
worked through, with its severity, the fix now in the specification, and the
test or run that covers it. Findings R1 to R13 come from the first review of
the plan, and S1 to S5 from a second reading of the plan and the
requirements, in which nothing was run.

Bench runs are named by their plusargs (``test=workload`` and so on, see the
testbench). Runs of the flow are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 14 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - R1
     - With strict rotation, the partial windows of 5,400-symbol frames land
       on the same two engines, which then get 2,816 cycles of work per
       2,700 input cycles. The rate falls to 491 Msym/s and latency grows
       without bound.
     - serious
     - Each window goes to the engine with the fewest own words not yet read
       by its forward pass. Forward passes on one engine run back to back.
       Latency is measured on windows that find their engine free, and the
       loaded latency is reported apart.
     - ``test=workload`` (21,600-symbol frames) and ``test=frames``
       (5,400-symbol frames), with their throughput and latency figures
     - ``katsura_siso-release1``: bench
   * - R2
     - A frame whose last window is under 32 symbols leaves the window
       before it short of head beats, so its acquisition crosses into the
       next frame, waits for ever in a pause, or deadlocks against a
       configuration packet.
     - serious
     - The head is min(32, symbols left in the frame) and the acquisition
       runs over exactly that many symbols. No window takes another frame's
       symbols.
     - ``test=frames``: a 5,400-symbol frame followed by a pause, by a
       configuration packet and by another frame
     - ``katsura_siso-release1``: bench
   * - R3
     - A configuration packet waits for idle engines while ``in_ready``
       stays high, so with back-to-back frames it is never applied, or is
       applied mid-frame.
     - serious
     - The packet is staged, ``in_ready`` goes low after its last beat until
       every engine and lane has drained, the values apply from the next
       frame, and the status word follows the last LLR.
     - ``test=config``, with every LLR checked under the old and new values
     - ``katsura_siso-release1``: bench
   * - R4
     - The acquisition, started near cycle 80, reads head words that the
       write queue has not yet written, so it uses stale ring data at full
       rate.
     - moderate
     - The acquisition starts only once the last head word is written.
     - ``test=workload`` at full input rate, every LLR checked against the
       model
     - ``katsura_siso-release1``: bench
   * - R5
     - The LLR was the unsigned scaled gap, and a bit with no disagreeing
       path was clamped before scaling, so it could come out weaker than a
       listed gap.
     - moderate
     - The sign comes from the best path's bit, the gap is scaled and
       saturated to 31, and a bit with no disagreeing path gets 31. LLRs run
       from -31 to +31.
     - the model's self-test, and ``test=config`` at LLR scales below and
       above 1
     - ``katsura_siso-release1``: bench
   * - R6
     - The BIST start crossed as a toggle, so a reset of either domain alone
       read as a start and blocked the input for 5,120 cycles.
     - serious
     - A four-phase request and acknowledge whose reset state means no
       request. A TAP reset alone never starts BIST, and ``rst_n`` alone
       aborts it.
     - ``test=resets``: each reset alone after a completed BIST and in
       mid-BIST, with traffic, and an access in the first cycle after it
     - ``katsura_siso-release1``: bench
   * - R7
     - A BIST started mid-frame overwrites the metric store under running
       engines, or waits for idle engines that never come.
     - serious
     - A request is taken at once when the block is idle, and otherwise at
       the end of the open frame: the input stops, the block drains, and the
       march runs.
     - ``test=bist``: BIST through the TAP in mid-frame and when idle, with
       every LLR checked and the result read back
     - ``katsura_siso-release1``: bench
   * - R8
     - One bit of frame parity cannot tell frames apart when three are on
       the lanes, as with 256-symbol frames.
     - moderate
     - Frame numbers are three bits wide (see S3), and a frame start waits
       while the frame eight before it still has LLRs to leave.
     - ``test=small``: back-to-back frames of 256 and 512 symbols
     - ``katsura_siso-release1``: bench
   * - R9
     - No add-compare-select of the plan fitted both the period and the cell
       budget.
     - serious
     - Two 4-way parallel compares and a 2-way stage. Trial synthesis at
       four engines sets ``ENGINES`` within 2 to 5, never above 150,000
       cells, and the floorplan scripts take ``ENGINES`` as a parameter.
     - the trial synthesis count and placed slow-corner timing in ``runs/``;
       four engines needed about 300,000 cells, so ``ENGINES`` is 2 with
       137,193 cells, and the loops meet timing at sign-off (run of record
       ``katsura_siso-record1``, worst setup +0.208 ns on a macro read)
     - ``katsura_siso-release1``: slack
   * - R10
     - The grid was sized for 0.2 W, but the macros and the flops' clock pins
       alone draw about 0.24 W, so the planned straps drop about 4% at 1.25
       times the power.
     - serious
     - The grid is planned for 0.4 W with wider TopMetal1 straps and north
       bus.
     - the sign-off power and IR run on the final database, fed only from
       the five north taps of each rail: 0.661% at 236.1 mW (run of record
       ``katsura_siso-record1``)
     - ``katsura_siso-release1``: power, ir
   * - R11
     - The outline did not give 62% utilization, and four engines can exceed
       the 7 mm2 slot.
     - serious
     - The core is the macro area plus the routed cell area over 0.62, fixed
       from trial synthesis. Flops come down in the RTL first if it does not
       fit.
     - the outline derivation in the specification and the utilization
       report of the layout check: 62.39% on the final layout at
       3,140 x 1,570 um (run f1, ``runs/closure.rst``)
     - ``katsura_siso-release1``: goals (die area); utilization is the project's own layout check
   * - R12
     - At 62% overall, the bands under the macro rows would be near 78%
       dense and the west column near 25%.
     - moderate
     - The west column is sized to the top-level logic alone, and each
       engine's logic is fenced to its own strip east of it.
     - the floorplan check (density for each band): 64.3% and 63.3% on the
       final layout (run f1, ``runs/closure.rst``); detailed routing clean
     - not covered by the release run; the project's own layout check
   * - R13
     - The die centre, where the clock trunk ended, lies on the seam between
       two macro rows with no cell site near it.
     - moderate
     - A channel of rows at least 20 um tall between the middle macro rows
       holds the clock root and the trunk's buffers.
     - the clock report: 2.427 ns and 0.205 ns at the slow corner over
       every clk sink (run f1); at two engines the logic bands meet at the die centre, so
       the root has rows there
     - ``katsura_siso-release1``: clocks

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 14 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - S1
     - ``rst_n`` pulsed while the TAP still holds its BIST request clears
       the clk side only. After release the request passes the synchronizer
       again and starts a march. ``rst_n`` during a march leaves the TAP
       waiting for a done that never comes, so the status reads running for
       ever.
     - serious
     - ``rst_n`` also clears the TAP's handshake flops, with release
       synchronized to the TAP clock. A run-started flag under the TAP reset
       alone turns a run cleared this way into aborted.
     - ``test=resets``: ``rst_n`` while the request is in flight and in
       mid-march
     - ``katsura_siso-release1``: bench
   * - S2
     - Two windows for one engine back to back (its window and, right after,
       the next frame's first window and its head) keep writes coming for
       140 beats, and the 24-word write queue overflows while the ring still
       has room.
     - serious
     - The distributor holds a credit for every write-queue place and every
       ring word of each engine, and takes no beat without both.
     - ``test=review``: 280-symbol frames back to back without gaps
     - ``katsura_siso-release1``: bench
   * - S3
     - With one parity bit, the frame-start hold binds up to about
       1,870-symbol frames and cuts 768-symbol frames to 298 Msym/s.
     - serious
     - ``out_frame`` is three bits (the frame number modulo 8), and the hold
       waits only for the frame eight before.
     - ``test=review``: continuous 768-symbol frames at full rate
     - ``katsura_siso-release1``: bench
   * - S4
     - With two engines, excluding the previous window's engine forces
       strict alternation, so the 24-symbol windows of 5,400-symbol frames
       always land on one engine, which then limits the rate to
       122.7 Msym/s an engine.
     - serious
     - The exclusion applies only where the previous window takes a head,
       so the first window of a frame may go to any engine.
     - the dealing rule of the specification, run in ``test=frames`` at
       ``ENGINES`` = 2, the built design
     - ``katsura_siso-release1``: bench
   * - S5
     - A frame cut short (the demodulator loses lock) followed by a
       configuration packet hangs the block, because the open window waits
       for beats that the packet's hold keeps out. A counting distributor
       also reads a new frame start as part of the old frame.
     - serious
     - A frame-start or configuration beat before the length is complete
       ends the frame there. The open window becomes the last window, and a
       head being collected is shortened or dropped.
     - ``test=review``: a frame cut after 2,000 symbols and followed by a
       packet; ``test=small``: the error cases
     - ``katsura_siso-release1``: bench

Review of the first ECO
-----------------------

The first ECO (release 1.1, the LLR clamp register) was reviewed in the same
way before it was built. Its findings are E1 to E5. The last column names
the checks of the ECO's release run, ``katsura_siso_eco1-release1``, that
cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 14 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - E1
     - A patch mapped by name onto a fresh synthesis of the new RTL fails
       equivalence. Synthesis rebuilds the combine's LLR registers and
       saturation flags, and its gates carry generated names, so the
       unopposed case and the constant 31 have no nets of their own, and a
       new netlist does not match release 1.0 register by register.
     - serious
     - The patch is made on the release 1.0 netlist. ``eco/patch_netlist.py``
       finds the configuration decode, the written-flag clear and the
       stage-4 label compares by simulating that netlist, and writes the
       patch in the spare groups' cell kinds. The equivalence checker proves
       the patched netlist equal to the patched RTL.
     - ``make equiv-eco1``; sign-off ``equiv`` and ``rtl`` of the ECO
     - equiv, rtl
   * - E2
     - Editing ``rtl/`` makes the "release 1.0 database" a new place and
       route of the new RTL. The frozen-layout check then compares against
       the wrong start, and release 1.0's record no longer rebuilds.
     - serious
     - ``rtl/``, ``tb/`` and the release 1.0 scripts stay as they are. The
       RTL and testbench changes are patches in ``eco/`` that ``make
       eco-src`` applies to copies, and the ECO stage starts from the
       release 1.0 final database that ``make`` rebuilds.
     - sign-off ``frozen`` (start: the release 1.0 final DEF); ``make
       signoff`` signs off release 1.0 with its own configuration first
     - frozen
   * - E3
     - The spare flop resets to 0 only. A clamp register reset like its
       neighbours would give an LLR of 0 to every unopposed bit, 56% of
       them, until the first configuration.
     - serious
     - The applied clamp is stored as its complement, with an inverter at
       the flop's input and at its output, so reset gives 31.
     - ``test=vectors`` and every other bench run at the reset value;
       ``test=clamp``
     - bench, gatesim
   * - E4
     - If the spares cannot carry the patch, new cells displace decap and
       a kept placement fails, and a pending ``base_layers`` row leaves the
       verdict open.
     - serious
     - The patch fits in release 1.0's spare groups, so the change is
       metal-only: ``[frozen]`` keeps ``base_layers``, ``pins``,
       ``pin_order`` and ``outline`` with no exception, and ``make eco1``
       stops if any cell is added, removed or moved. Diodes that global
       routing adds are taken out again, and the detailed router cures
       antennas with metal alone.
     - sign-off ``frozen`` and ``antenna`` of the ECO
     - frozen
   * - E5
     - Once a group's flop is used, cells near it lie 155 to 175 um from the
       next spare flop, over the 150 um of the tapeout checklist, while the
       spare report still counts the used cells.
     - moderate
     - The spare report counts only spare cells that are still tied, and
       gives per cell kind the farthest standard cell from a tied spare and
       from a whole group. A metal-only change cannot add spares, so the
       misses stand as the project's own pending rows with their figures.
     - ``make spare-gds-eco1``
     - own check

Review of the power-recovery respin
-----------------------------------

Release 2.0, the all-layer respin of release 1.1 for power, was planned
against four failing cases, P1 to P4. The last column names the sign-off
checks that cover each, which passed in the respin's run of record
(``katsura_siso_lp-record5``, layout r6) and its release run
(``katsura_siso_lp-release1``), both SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 14 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Release run
   * - P1
     - A first list of measures recovers far less than 23.8 mW. About 88 mW
       is macro access that the workload needs, macro selects, the write
       queue, the window descriptors and the acquisition recursion are
       gated already, and the remaining holding registers (about 360)
       give about 1.2 mW.
     - serious
     - The power of release 1.1 is broken down by unit and kind first
       (``runs/power.rst``, ``make power-breakdown-eco1``), and the plan
       takes its saving mainly from registers that are clocked in every
       cycle: the branch metric units register 80 folded sums instead of
       704 branch metrics.
     - power record; sign-off ``power`` and the ``power_mw`` goal
     - power, goals
   * - P2
     - A tree built for power up to the 0.6 ns skew limit allows about
       0.4 ns more adverse skew than release 1.0's 0.15 ns bound, which
       closed the metric store's read into the combine. Those paths would
       miss by about 0.2 ns, and late leaves already broke scan hold in
       the first ECO's third try.
     - serious
     - The respin keeps release 1.0's tree settings (skew bound 0.15 ns,
       early macro clocks, full leaves), which ``flow/katsura_siso_lp.mk``
       does not override.
     - sign-off slack in every mode at both corners; ``make
       CONFIG=katsura_siso_lp clock-report``
     - slack, clocks
   * - P3
     - A gated group of 8 flops can be left with no clock tree by the tree
       builder (ten sinks or fewer), which fails the sign-off's clock
       check.
     - moderate
     - Every new gate drives 104 or 124 flops. The clock report traces each
       gate to its sinks and fails on a gated net of ten sinks or fewer
       that drives a sink directly; ``make clock-report-gated-fails``
       shows it failing on a gate hung on eight flops.
     - ``make CONFIG=katsura_siso_lp clock-report``
     - clocks
   * - P4
     - A march unit's gate enabled from its registered running flag opens
       one cycle after the one-cycle start pulse, so the march never
       starts and the controller waits with ``in_ready`` low until the
       watchdog. Stretching the start instead holds ``in_ready`` low for
       5,128 cycles where the testbench requires 5,127.
     - moderate
     - The BIST march units and controller stay on the free clock. They
       draw 0.81 mW with their logic in release 1.1, so a gate there is
       not worth the risk. The synchronizers stay on the free clock.
     - ``test=bist`` on the RTL and netlists; ``make CONFIG=katsura_siso_lp
       bist-sim`` on the final netlist
     - bench, gatesim

Review of the single-port metric store
--------------------------------------

Release 3.0, release 2.0 with its metric store on four single-port 256x64
macros an engine, was planned against three failing cases, S1 to S3. The
last column names the runs that cover each.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A march sized to the 256-word macros holds ``in_ready`` low for
       about 2,567 cycles, while the locked testbench times BIST as
       10 x ``STORE_WORDS`` + 7 cycles from the package (5,127). Lowering
       ``STORE_WORDS`` would also change the engine control's
       {slot, index} addressing.
     - serious
     - The store constants keep their meaning and the march keeps 512
       steps, with address bit 8 choosing the pair, so that each store
       macro gets a whole March C- over its 256 words and the symbol
       buffer skips the upper half as before.
     - ``test=bist`` on the RTL and netlists; ``make
       CONFIG=katsura_siso_sp bist-sim`` on the final netlist
   * - S2
     - The 1P macro's signal pins all lie on one long edge on Metal2,
       which only Metal5 and TopMetal1 cross. In a block of two rows the
       outer row's pins face the inner row's back, and its some 280 nets
       a pair must cross the inner row on TopMetal1 between the grid's
       straps (about 180 tracks over a pair, an estimate). A row of four
       (3,198 um) does not fit the core.
     - serious
     - Each pair is a row of its own facing its engine's band: one row on
       the die edge and one on the band's inner side, the two engines'
       inner rows back to back at the centre with the clock channel
       between them.
     - the placement runs' congestion and global-route overflow; sign-off
       ``electrical`` (capacitance); the floorplan check of macro
       orientation (``make CONFIG=katsura_siso_sp check-floorplan``)
   * - S3
     - A march that compares after the pair multiplexer misses a fault in
       the other pair, and a read register gated only by functional reads
       makes it compare stale words.
     - moderate
     - The march compares each macro's own pin register, and the clock
       gate of a pair's read registers opens on the march's reads of that
       pair too.
     - ``make CONFIG=katsura_siso_sp bist-faults`` (a stuck read data bit
       in a macro of each pair); ``test=bist``

Review of the 150 MHz speed grade
---------------------------------

Release 4.0, release 3.0 at 150 MHz, was planned against four failing
cases, H1 to H4. The last column names the runs that cover each; the runs
are those of ``runs/speed_grade.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 27 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The energy copy enters the recursion's three-operand sum beside the
       previous metric, so a copy local to each recursion removes only its
       fan-out (about 0.3 ns); with the start multiplexer moved and the
       recursions clustered, the loop closes while copy to metric stays
       near 7.0 ns and copy to the combine's first stage near 7.4 ns, and
       the folded-sum registers are as deep.
     - serious
     - Shorten the whole add-compare-select from each input; a two-cycle
       path from a copy only with an assertion; group every failing
       endpoint of the trial timing first.
     - ``make CONFIG=katsura_siso_hs trial-timing`` (every failing endpoint
       in a class); runs h0, h1, x1 and x3 with the classes of each
       (``runs/speed_grade/*_classes.rpt``). The datapath synthesized at
       the period took every input's class inside 6.667 ns (h0); the start
       flags took the multiplexer's fan-out off the previous-metric input
       (x1, x3); the rewrite on differences was built and measured worse
       (h1). No two-cycle path was used.
   * - H2
     - The store-read-into-combine class is the combine's first stage; a
       register in front saves only wire, and splitting the rank registers
       768 flops an engine on every cycle, about 14 mW at 150 MHz plus
       tree, against 8.4 mW of room between 209.6 and 218 mW.
     - serious
     - The rewrite on differences with energy differences in configuration
       registers; no always-clocked split.
     - No register was added to the rank or the sums. The rewrite on
       differences (h1) routed 0.6 ns worse and was left out; the first
       stage met the period by synthesis at 6.667 ns (store read into the
       combine 6.539 and 6.439 ns, run x3). Sign-off ``power_mw`` and the
       power record (``runs/power.rst``, Release 4.0).
   * - H3
     - Reading the store a cycle earlier puts both passes on one pair again
       (129,343 of 129,600 writes waited in release 3.0's first RTL) and
       moves a window's last read toward its buffered write.
     - moderate
     - The phase rule moves with the read; store-stats and the store check
       again.
     - No stage moved the read, so the phase rule stands. ``make
       CONFIG=katsura_siso_hs store-stats``: 0 of 129,600 writes waited in
       each engine's workload run; the store check runs on every bench
       run of release 4.0.
   * - H4
     - The named classes are not the whole design, and the distributor
       allows 6.64 ns, 27 ps inside the period, after moving 0.26 ns
       between two layouts.
     - moderate
     - Grouped timing of every failing endpoint first, a measure for each
       group.
     - ``runs/speed_grade/trial_groups.md`` (19 groups over three modes,
       every endpoint in one) and the table of measures in the
       specification, Release 4.0; the distributor class at 6.009 ns in
       run x3.
