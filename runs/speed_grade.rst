Release 4.0 runs
================

Release 4.0 is release 3.0 at 150 MHz (the specification, Release 4.0:
150 MHz speed grade). Its sources are ``hs/design.json``, its settings
``flow/katsura_siso_hs.mk`` and its sign-off configuration
``signoff/katsura_siso_hs.toml``. Every run below was built with 8 threads
on this machine from synthesis, in the working checkout at the commit
named, and the figures are the flow's own (``logs/*.log``,
``reports/*.rpt``) unless a check is named. The files in
``runs/speed_grade/`` are excerpts of these runs, each naming the command
that wrote it.

Runs h0, x1 and x3 were built on 2026-12-24 in the session that landed
this record; runs h1 and x2 were built earlier the same day on the
machine that this one replaced. Their RTL was never committed and went with
that machine, so only the figures noted then are given, and they cannot be
rebuilt.

Trial timing
------------

Release 3.0's ECO database, rebuilt from its committed files (``make
CONFIG=katsura_siso_sp eco``, commit 7ab882a; its last slack +0.292 ns at
7.8125 ns, as run r2), timed at 6.667 ns under release 4.0's constraints
with its extracted wires at the slow corner, one session a mode (``make
CONFIG=katsura_siso_hs trial-timing trial-classes``). Every failing
endpoint is in one of these groups (``runs/speed_grade/trial_groups.md``;
each group's worst path in ``runs/speed_grade/trial_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Group
     - Worst slack (ns)
     - Total negative slack (ns)
     - Endpoints
   * - func
     - energy copy into the combine's first stage
     - -0.853
     - -355.980
     - 680
   * - func
     - reset release from the synchronizer
     - -0.841
     - -54.396
     - 259
   * - func
     - energy copy into the recursions
     - -0.751
     - -190.495
     - 347
   * - func
     - store read into the combine
     - -0.713
     - -41.004
     - 83
   * - func
     - store read into the backward metric
     - -0.701
     - -9.016
     - 27
   * - func
     - folded-sum registers into the recursions
     - -0.700
     - -91.370
     - 173
   * - func
     - recursion loops
     - -0.615
     - -28.638
     - 56
   * - func
     - march compares
     - -0.604
     - -1.008
     - 3
   * - func
     - symbol buffer read into the correlators
     - -0.368
     - -21.594
     - 77
   * - func
     - scale and clamp copy into the combine
     - -0.346
     - -3.728
     - 21
   * - func
     - tap copy into the correlators
     - -0.341
     - -9.880
     - 35
   * - func
     - combine's later stages
     - -0.328
     - -19.641
     - 114
   * - func
     - seed products into the backward metric
     - -0.281
     - -0.281
     - 1
   * - func
     - correlators into the branch metrics
     - -0.248
     - -1.601
     - 13
   * - func
     - folded-sum registers into the combine
     - -0.222
     - -1.417
     - 11
   * - func
     - branch metric registers
     - -0.210
     - -0.422
     - 3
   * - func
     - recursion metrics into the combine
     - -0.181
     - -0.507
     - 4
   * - shift
     - reset ports
     - -0.526
     - -9.522
     - 97
   * - capture
     - reset ports
     - -0.526
     - -9.522
     - 97

The functional mode has 1,907 failing endpoints; the distributor (+0.030
ns), the clock-gate enables and the test ports have none. What the worst
paths show (``trial_paths.txt``): each functional one is clocked 0.14 to
0.38 ns later at its launch than at its capture, from the clock tree's
skew, before the reconvergence credit; the energy copy into the
combine's first stage runs through a ripple of ten ``a221oi`` cells, built
for 7.8125 ns; the reset release runs through a chain of 38 cells, most of
them buffers; the recursion loop spends 2.4 ns in one ``o21ai``/``inv``
pair of the start multiplexer, whose select is one flag for all eight
source states (96 multiplexer bits, each read by eight candidates); and the worst folded-sum path starts at that flag's register,
the branch metric unit's tag. Each group's measure is in the
specification's table.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Synthesis: cells, registers, area (um2, macros included)
     - Slack, slow corner (ns): clock tree, global route repaired,
       detailed route, ECO
     - Routed cells (mm2), utilization
   * - h0
     - release 3.0's RTL with release 4.0's constraints, release 3.0's
       outline (2,858 x 1,429 um); commit 0eeee2a
     - 141,965, 8,490, 2,666,594
     - -0.405, -0.265, -0.014, +0.044
     - 2.105, 68.63% of release 3.0's core
   * - h1
     - h0 with the add-compare-select and the combine's first stage on
       differences: the previous metrics' differences shared, 28 energy
       gaps of 9 bits in configuration registers computed from the energy
       table, each compare one carry chain beside the sum
     - 142,589, 8,994, --
     - ECO -0.603 (folded sums into the recursions -0.603, store read into
       the combine -0.598, energy table into the gap registers -0.489)
     - 79% of the die (the router's figure)
   * - x1
     - h0 with each starting recursion's window-start flag registered
       beside its source states (``start_ahead``), the backward recursion
       without; commit e50bdd2's RTL at release 3.0's outline
     - 139,631, 8,520, 2,632,416
     - -1.246, -0.282, -0.236, -0.046
     - 2.086, 68.03% of release 3.0's core
   * - x2
     - x1 (its first form, with start flags in the backward recursion too)
       with a copy of the energy table in each recursion
     - 142,740, 8,920, --
     - not routed
     - --
   * - x3, r1
     - x1 at release 4.0's own outline, 2,962 x 1,481 um; r1 is the same
       netlist built as ``katsura_siso_hs`` (commit bbf2c93's build gives
       the same figures)
     - 139,631, 8,520, 2,632,416
     - -0.398, -0.167, -0.010, -0.006
     - 2.099, 62.35%

x1's clock tree stage read -1.246 ns on the reset release into the
backward recursion, which its later repair closed: the clock tree stage of
a netlist differs by up to 0.8 ns between runs of the same kind, so each
measure is judged by the routed classes below. The ECO stage's -0.006 ns in
x3 and r1 is a path from ``scan_in[5]`` through four port buffers into
the scan-data pin of an output register. The flow refers the test port's
budget (40% of the period) to one register's clock arrival (2.40 ns) and
sign-off to another's (2.34 ns), so sign-off times the same path at +0.059
ns (``katsura_siso_hs-run1``), as release 1.0's record shows for its ports
(``runs/closure.rst``). The grouped timing of the ECO database by mode
(``make CONFIG=katsura_siso_hs timing-groups``) finds no failing endpoint in
any mode.

Global routing of x3 ends with 105 gcell edges over their adjusted capacity
(release 3.0: 104), and detailed routing is clean.

The recursions were not placed as fenced clusters: with the start flags,
the grouped timing of x3 has no failing endpoint and the loops allow 6.339
to 6.513 ns, so the placement had nothing to recover there, and a fence
would have taken room from the bands at 64.5%.

Timing classes
--------------

The period that each class allows at the slow corner, functional mode, on
the ECO database, engine 0 / engine 1 (``make timing-classes``;
``runs/speed_grade/*_classes.rpt``). Release 3.0's layout is timed at
6.667 ns; the macro classes are the macros' own reads and writes.

.. list-table::
   :header-rows: 1

   * - Class
     - release 3.0 (trial)
     - h0
     - x1
     - x3 (r1)
   * - forward recursion loop
     - 7.106 / 7.179
     - 6.470 / 6.515
     - 6.669 / 6.621
     - 6.479 / 6.490
   * - acquisition recursion loop
     - 7.248 / 7.097
     - 6.395 / 6.422
     - 6.458 / 6.607
     - 6.339 / 6.387
   * - backward recursion loop
     - 7.282 / 7.234
     - 6.615 / 6.566
     - 6.507 / 6.569
     - 6.378 / 6.513
   * - store read into the combine
     - 7.451 / 7.378
     - 6.473 / 6.597
     - 6.611 / 6.521
     - 6.539 / 6.439
   * - configuration copy
     - 7.520 / 7.518
     - 6.592 / 6.623
     - 6.702 / 6.713
     - 6.619 / 6.574
   * - combine
     - 6.977 / 6.995
     - 6.257 / 6.363
     - 6.617 / 6.350
     - 6.374 / 6.220
   * - distributor
     - 6.637
     - 6.334
     - 6.054
     - 6.009
   * - input ports
     - 4.939
     - 5.331
     - 5.315
     - 5.079
   * - output ports
     - 5.622
     - 5.753
     - 5.578
     - 6.017

Gain and cost of each measure
-----------------------------

Synthesis at 6.667 ns (h0 against release 3.0's run at 7.8125 ns): every
class inside the period on the routed layout, at 11,638 more cells
(130,327 to 141,965), no register, 130,724 um2 more synthesized area and
0.200 mm2 more routed cells (1.905 to 2.105 mm2). With it, the die at 62%
would have been 4.42 mm2, over the 4.4 mm2 limit.

Start flags (x1 against h0, same outline): 32 registers in, the
acquisition branch metric unit's tag register out (30 registers net),
2,334 fewer cells, 34,178 um2 less synthesized area and 0.019 mm2 less
routed cell area, because synthesis no longer buffers and upsizes a flag
that selected 96 multiplexer bits a recursion. In x1 the configuration
copy bound (-0.046 ns); at the outline derived from x1 (x3), every class
is inside the period with 48 ps in hand at least (configuration copy,
engine 0). The flags are on the engine's clock and toggle only at a
window start, so their own power is small; power is measured as a whole
by sign-off (``runs/power.rst``, Release 4.0).

Differences (h1): rejected. It met the bench bit-exactly but routed at
-0.603 ns, with 504 more registers and a configuration unit that became a
class of its own (-0.489 ns). Trial syntheses of the recursion alone at
6.667 ns had shown the same: area 97.2k against 94.7k um2 for the
recursion, 249k against 241k um2 for the combine.

Local energy copies (x2): not taken. They add about 400 registers (8,920
against x1's first form), and x3's 2.099 mm2 of cells already sit at
62.35%, so at 62% within 4.4 mm2 the die has no room for them; x3 closed
without them.
