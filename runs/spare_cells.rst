Spare cells
===========

The placement now adds a spare-cell group at every point of a 170 um grid
over the core. Each group holds a scan flop (``sg13g2_sdfrbpq_1``), two
NAND2, two NOR2, two inverters, a MUX2, a tie-high and a tie-low, 136 um2 in
all. The grid has 19 columns and 10 rows. A point that falls on a macro or its
halo moves to the nearest row, and is dropped where a group already lies
within half a pitch. Of the 190 points, 44 fell on macros and 12 of those
were kept, which leaves 158 groups.

The groups are created after the scan chains are stitched, so no spare flop
is on a chain and the chains stay at 720 and 721 flops. The NAND2 inputs are
tied high and all other inputs low, which holds the spare flop in reset with
its clock pin low. The logic and tie cells and both tie nets are dont_touch.
The flop is not, because a dont_touch flop stops the clock tree builder.

In the first run only the cells were dont_touch, and timing repair moved the
five flop inputs of the groups behind buffers of their own (such as
``rebuffer73623`` at ``spare_5_2``). The second run set the tie nets
dont_touch as they were created, and the database refused the first
connection to them. The tie nets are now set dont_touch once the group is
connected. Repair still warns that the 158 tie-low outputs carry too many
pins, and leaves them. The log lines are in the tools' log excerpts.

Each tie-low drives 14 inputs, above the library's default fanout limit of 8.
Timing analysis skips pins with a constant value in the fanout check, and
``report_check_types -max_fanout -max_capacitance -max_slew -violators`` on
the placed database lists no spare pin.

The floorplan check reads the groups from the placed DEF, by instance name,
and measures from every standard-cell centre to the nearest group centre:

::

   check_floorplan: spare groups               ok   158 groups of 10 cells, 0 incomplete
   check_floorplan: spare area                 ok   1.06% (21501 of 2025879 um2 of cells), about 1.0% wanted
   check_floorplan: spare distance             ok   largest 130.0 um at (376.6, 784.4), limit 150 um

The farthest cell lies west of the engine 1 symbol buffer.
``make check-floorplan-fails`` now also gives the check a DEF with two groups
in the southwest corner and a cell 2850 um away, and expects the distance
check to fail.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - components
     - 146,296
     - 147,899
   * - standard-cell area
     - 2.005 mm2
     - 2.026 mm2
   * - utilization outside macros
     - 55.2%
     - 55.8%
   * - setup slack, slow corner
     - +0.10 ns
     - +0.10 ns
   * - hold slack, fast corner, ideal clocks
     - -0.55 ns
     - -0.55 ns
   * - largest legalization move
     - 292.4 um
     - 289.0 um
   * - spare groups
     - none
     - 158, 1.06% of cell area
   * - largest distance to a group
     - none
     - 130.0 um

The place stage took 47 s on 8 threads, 33 s of it in global placement, and
the spares add well under a second. The early sign-off run on the placed DEF
passes its lock, exceptions, constrained and sdc checks, so the unclocked
spare flops leave no endpoint unconstrained. The flow has no clock tree stage
yet, so the free spare flop has not met the tree builder. Routing of the tie
nets, the scan shift simulation with the spare flops present and an ECO that
uses a spare are still to be run.
