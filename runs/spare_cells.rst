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

Spare coverage after the first ECO
----------------------------------

The figures of this section were measured on the layout of ECO run e2
(``runs/eco1.rst``), which used 226 spare cells in 56 groups. The released
layout, run e6, uses 265 cells in 66 groups, and ``make spare-gds-eco1`` on
it reads 1,015 of 1,280 cells and 94 of 160 groups still tied (0.89% of cell
area), and the farthest cell 425.8 um from a tied flop, 402.7 um from a tied
NAND2, 406.2 um from a tied NOR2, 290.8 um from a tied inverter, 622.4 um
from a tied MUX2 and 635.2 um from a whole group (``runs/release.rst``,
Release 1.1). The rows in ``signoff/pending`` carry the e6 figures.

The first ECO (release 1.1) connects 226 spare cells in 56 groups in metal
only. Every spare is still placed, so the group, area and distance lines of the
spare report read the same on its layout as on release 1.0's. The report now
also reads the nets of the DEF that goes with the GDS, and counts a spare as
free only while it is tied: every signal input is on a net driven by a tie-high
or tie-low cell, and the output is on no net or alone on its net. A group is
whole while all eight of its cells are tied. For each kind, the report gives the
standard cell farthest from a tied spare of that kind (cell centre to spare
centre), and the cell farthest from a whole group (cell centre to group
centre), and judges both against the specification's 150 um. The tied share of
cell area counts the tied cells and the tie cells that drive them.

You get the figures of release 1.0 with ``make spare-gds`` and those of the ECO
with ``make spare-gds-eco1``. Both ran on commit f5e6f8f with
``-o build/katsura_siso/final/katsura_siso.gds -o
build/katsura_siso_eco1/final/katsura_siso.gds``, so that make took the built
layouts as they were, and log to ``build/katsura_siso/logs/spare_gds.log`` and
``build/katsura_siso_eco1/logs/spare_gds.log``:

::

   spare_report: tied 137 of 160 flop, 271 of 320 nand2, 261 of 320 nor2, 273 of 320 inv, 112 of 160 mux2, 104 of 160 groups whole
   spare_report: tied cells 0.90% of cell area (19280 um2, 1054 cells and 441 tie cells)
   spare_report: tied mux2        pending largest 622.4 um from u_output.out_index[7]$_DFF_PP0_ (sg13g2_sdfrbpq_1) at (3121.2, 1018.7), 38621 cells beyond 150 um, 112 left, listed as spare_distance_eco1_mux2
   spare_report: PASS, 6 distances pending in signoff/pending, in 23 s

The 226 cells that the report finds untied are the cells of the ECO's spare
list (``build/katsura_siso_eco1/spares.json``), which was compared once by
hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First ECO
   * - tied flops
     - 160 of 160
     - 137 of 160
   * - tied NAND2
     - 320 of 320
     - 271 of 320
   * - tied NOR2
     - 320 of 320
     - 261 of 320
   * - tied inverters
     - 320 of 320
     - 273 of 320
   * - tied MUX2
     - 160 of 160
     - 112 of 160
   * - whole groups
     - 160 of 160
     - 104 of 160
   * - tied share of cell area
     - 1.07%
     - 0.90%
   * - farthest cell from a tied flop
     - 118.5 um
     - 425.8 um
   * - farthest cell from a tied NAND2
     - 114.1 um
     - 413.7 um
   * - farthest cell from a tied NOR2
     - 118.5 um
     - 433.0 um
   * - farthest cell from a tied inverter
     - 121.3 um
     - 249.1 um
   * - farthest cell from a tied MUX2
     - 126.2 um
     - 622.4 um
   * - farthest cell from a whole group
     - 113.2 um
     - 635.2 um

Every release 1.0 figure passes. On the ECO's layout all six distances exceed
150 um, at the places below (of 156,515 standard cells):

.. list-table::
   :header-rows: 1

   * - Nearest free
     - Farthest cell
     - At (um)
     - Cells beyond 150 um
   * - flop
     - ``input117658``
     - (11.0, 818.4), west edge
     - 7,708
   * - NAND2
     - ``load_slew97381``
     - (3122.9, 1060.3), east edge
     - 7,908
   * - NOR2
     - ``u_config.energy[44]$_DFFE_PP0P_``
     - (3121.2, 984.7), east edge
     - 15,715
   * - inverter
     - ``_06893_``
     - (11.0, 788.1), west edge
     - 4,587
   * - MUX2
     - ``u_output.out_index[7]$_DFF_PP0_``
     - (3121.2, 1018.7), east edge
     - 38,621
   * - whole group
     - ``u_output.out_index[8]$_DFF_PP0_``
     - (3121.2, 1030.1), east edge
     - 42,823

The cells out of reach lie between y = 376 um and 1325 um across the whole
width of the die. For the MUX2 and the whole groups, 17,797 and 18,061 of them
lie east of x = 2600 um, where the ECO took the groups next to the output lanes
(a scratch count on the same layout). A metal-only change cannot add spares, so
the six misses stand in ``signoff/pending`` under the keys
``spare_distance_eco1_flop``, ``_nand2``, ``_nor2``, ``_inv``, ``_mux2`` and
``_group``, each with its figure. The report turns the failure of a listed key
into a pending line, and fails on a listed key that no longer fails. The rows
have no colon in their key, so the sign-off command leaves them to the project.
``signoff run signoff/katsura_siso.toml --only lock`` and the same for
``katsura_siso_eco1`` pass with the rows in place
(``build/signoff/spare-pending-probe`` and
``build/signoff/spare-pending-probe-eco1``).

``make spare-gds-fails`` now tries three bad inputs on release 1.0's layout
and passed in 1 minute 59 seconds:

* the GDS without the group whose loss leaves a cell farthest from the others
  (``spare_144``), as before
* a copy of the DEF in which the flop of ``spare_144`` drives its MUX2 select,
  with the GDS unchanged. The check against the DEF passes, and the tied flop,
  tied MUX2 and whole-group distances fail at 241.7, 248.4 and 246.5 um.
* the ECO's pending rows, under which nothing fails on release 1.0, so each of
  the six rows is reported as one to remove

A pending list without the MUX2 row, and with a row for the area, which the
report does not judge as a distance, was also given once by hand to the report
on the ECO's layout. The report then failed on the MUX2 distance and on that
row, and kept the other five distances pending. The whole
sign-off and ``make signoff`` were not run for this change, and the spare
report is not part of CI.
