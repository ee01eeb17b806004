Release 3.0 runs
================

Release 3.0 is release 2.0 with its metric store on four single-port
256x64 macros an engine (the specification, Metric store of release 3.0).
Its sources are ``sp/design.json``, its settings ``flow/katsura_siso_sp.mk``
and its sign-off configuration ``signoff/katsura_siso_sp.toml``. Every run
below was built with ``make CONFIG=katsura_siso_sp`` in the working checkout
at the commit named, with 8 threads, and the figures are the flow's own
(``logs/*.log``, ``reports/*.rpt``) unless a check is named.

RTL
---

The first RTL (9a06240) took the store's writes one cycle after their
request and started the backward pass as release 2.0 does. The bench passed
every run, but the store's statistics (``make store-stats``, then a bound
checker of the same counts) showed that the two passes met on one pair in
almost every cycle of the workload run, so the write buffer's 128 data flops
were clocked in nearly every cycle:

.. list-table::
   :header-rows: 1

   * - RTL
     - Writes that waited in the buffer, workload run, engine 0 / 1
     - Latency (cycles, the bench's figure, one more than the count between
       clk edges)
     - Synthesis (cells / registers)
   * - 9a06240
     - 129,343 of 129,600 / 129,343 of 129,600
     - 534
     - 129,379 / 8,490
   * - 1c6bc8b
     - 0 of 129,600 / 0 of 129,600
     - 535
     - 130,327 / 8,490

The passes keep a fixed phase once they run together, because every window
holds a multiple of four symbols. The engine control of 1c6bc8b therefore
starts a backward pass one cycle later where the forward pass requests a
write of an even symbol in the start cycle, which puts the passes on
different pairs. In ``test=store``, whose input runs at a quarter of its
rate for two frames, 37 and 45 writes still wait, so the buffer is
exercised. The same commit moved the store check from a bound testbench
module into the RTL (``siso_store_check``), because the sign-off's design
rules bar a testbench from reaching inside the design. Synthesis leaves the
check out: the netlist with and without it has the same 130,327 cells.
Equivalence of the synthesized netlist to the RTL: EQUIVALENT in 31 s
(9a06240).

Floorplan
---------

Two floorplans were placed from the same netlist (9a06240) at a first
outline of 2874 x 1437 um, and a global route was run on a copy of each
placed database with the flow's layer adjustments:

.. list-table::
   :header-rows: 1

   * - Run
     - p1, both store rows at the east end
     - p2, outer rows at the west end
   * - worst setup slack, placed, ideal clock
     - +0.39 ns (engine 0 backward recursion)
     - +0.37 ns (engine 1 acquisition correlator)
   * - global-route overflow
     - 108 tracks on 108 edges, 1.9% of the die over capacity
     - 66 tracks on 65 edges, 0.9%
   * - wire length, global route
     - 10.73 m
     - 10.49 m
   * - worst slack after the global route, slow corner
     - -0.312 ns (engine 0 acquisition correlator)
     - -0.266 ns (engine 0 forward recursion)
   * - metric store read into the combine, engine 0 / 1
     - -0.008 / -0.092 ns
     - -0.082 / -0.095 ns
   * - placed utilization
     - 60.45%
     - 59.66%
   * - band densities, engine 0 / 1
     - 62.8% / 63.1%
     - 62.1% / 61.8%

Release 2.0's placement under the same global route gives 85 tracks of
overflow and -0.358 ns, and it routed clean. The layout keeps p2: its
global route has 40% less overflow and 2.3% less wire, and its worst slack
after the global route is 46 ps better. With both rows over the east half
each band's east end carries two macro rows' nets, while p2 puts one row
along each half of the band. p2 costs some margin on the writes into the
inner rows' east halves and 74 ps on engine 0's store read into the
combine, which the tree and repair recovered (r1 below). p1 stays buildable
as ``make CONFIG=katsura_siso_sp_alt``.

The outline then came from p2's placed cell area, 1.857 mm2, grown by
release 2.0's 2.4% from placement to the routed layout (1.902 mm2), at 62%
beside the 0.932 mm2 of macros: 2858 x 1429 um (4.084 mm2).

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL / settings
     - Setup slow / hold fast, routed (ns)
     - After the ECO stage (ns)
     - clk insertion / skew slow, skew fast (ns)
     - Utilization
     - Outcome
   * - r1
     - 9a06240 / 4e52d72
     - +0.03 / +0.04
     - +0.12 / +0.09
     - 2.235 / 0.310, 0.139
     - 62.01%
     - every gate of ``make check-route``, ``check-layout`` and
       ``clock-report`` passes
   * - r2
     - 1c6bc8b / 4e52d72
     - +0.29 / +0.04
     - +0.292 / +0.096
     - 2.250 / 0.236, 0.132
     - 62.11%
     - every gate passes; first whole sign-off (below)

r2's figures from ``make check-route`` on the ECO database: setup +0.2923
ns slow and +3.1543 ns fast, hold +0.0963 ns fast and +0.2827 ns slow in the
functional mode, 0 router DRC violations. ``make check-layout``: 16 chains
of 530 to 531 flops, 153 spare groups (1.15% of cell area), farthest cell
115.6 um from a group, pins in release 1.0's order, the store rows and their
orientation as planned.

Timing classes
--------------

``make timing-classes`` gives the worst setup path of each class at the
slow corner in the functional mode, with the clock period that the class
alone would allow (r2's ECO database; release 2.0's final layout beside it):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 3.0, slack (ns)
     - Period (ns)
     - Release 2.0, slack (ns)
   * - whole design: engine's configuration copy (energy) into the forward
       recursion
     - +0.292
     - 7.520
     - +0.203 (2P read)
   * - store macro read, worst of eight
     - +1.572
     - 6.240
     - +0.203 (2P, 6.56 ns access)
   * - symbol buffer read, worst of two
     - +1.468
     - 6.345
     - +1.535
   * - store macro write, worst of eight
     - +1.373
     - 6.439
     - +0.772
   * - forward recursion loop, engine 0 / 1
     - +0.706 / +0.634
     - 7.179
     - +0.629 / +0.612
   * - acquisition recursion loop, engine 0 / 1
     - +0.565 / +0.716
     - 7.248
     - +0.617 / +0.535
   * - backward recursion loop, engine 0 / 1
     - +0.530 / +0.578
     - 7.282
     - +0.234 / +0.386
   * - store read into the combine, engine 0 / 1
     - +0.362 / +0.434
     - 7.451
     - +0.506 / +0.217
   * - combine, engine 0 / 1
     - +0.835 / +0.818
     - 6.995
     - +0.726 / +0.816
   * - distributor
     - +1.176
     - 6.637
     - +1.131
   * - input ports
     - +2.874
     - 4.939
     - +2.908
   * - output ports
     - +2.190
     - 5.622
     - +2.226

The single-port read leaves 1.57 ns where the 2P read left 0.20 ns, so the
store no longer binds. The binding paths are now the engines' configuration
copies into the forward recursion (7.52 ns) and the store's read into the
combine (7.45 ns), then the recursion loops (7.1 to 7.3 ns).

Sign-off
--------

``signoff run signoff/katsura_siso_sp.toml -j 8`` on r2's filled GDS
(``build/signoff/katsura_siso_sp-run1``, commit 70d07f2, 36 min) was the
first whole sign-off of the derivative, after which its RTL was frozen. It
passed 27 checks and failed three:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Fix
   * - crossings
     - the entry for a test access port register at ``scan_out`` in the
       functional mode matched nothing, because no chain of this layout ends
       in such a register
     - entry removed from ``signoff/katsura_siso_sp.toml`` (67d4155)
   * - mutants
     - a ``[[mutants.keep]]`` entry for ``siso_store_check`` named a module
       with no instance in the netlist, from which the draw takes its
       mutants (30 of 30 and 18 of 20 in control logic were caught)
     - entry removed (67d4155)
   * - record
     - ``runs/signoff.csv`` had no row for the configuration
     - ``--record`` run

Its figures: power 178.82 mW, setup +0.29338 ns (func, slow), hold
+0.082944 ns (capture, fast; func +0.0962 ns), IR drop 0.483% (5.80 mV),
clock mean latency 2.039 ns and skew 0.224 ns, 130,317 synthesized cells,
die 4,084,082 um2, 0 DRC violations, LVS clean, coverage 99.39% of lines
and 99.02% of branches. The two surviving mutants are in the README's
Release 3.0 section.

``signoff run signoff/katsura_siso_sp.toml --record -j 8`` on the same
GDS with the settings of 67d4155 (``build/signoff/katsura_siso_sp-record1``,
37 min) is the sign-off of record. It ends SIGNOFF PASS with 29 checks and
writes its 22 figures to ``runs/signoff.csv``; its figures equal run1's.

::

   PASS  crossings    10 of 10 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 1890 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS katsura_siso_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run, ``signoff run signoff/katsura_siso_sp.toml --release -j 8``
on the same GDS (``build/signoff/katsura_siso_sp-release1``, 36 min), ends
SIGNOFF PASS with 30 checks, its record item finding the 24 figures within
2% (``runs/release.rst``, Release 3.0).
