North bus and taps
==================

The first grids of the placement runs up to 01:37 shorted VDD to VSS at every
VDD tap. The grid builder reads a strap's offset as the centre of the first
strap and counts ``-number_of_straps`` in sets of VDD and VSS, where
``flow/pdn.tcl`` had taken the offset for the lower edge and the count for
single straps. So the east-west TopMetal2 straps ran on to the top of the
core, both buses sat 12 um lower than planned, and the script found no VSS
bus at the expected height to cut for the VDD taps. Each VDD stub then crossed a
VSS strap and the uncut VSS bus.

Reading the TopMetal2 shapes of the database showed it:

::

   VSS TopMetal2 10 um strap, centre 2386.34 um, full width
   VDD stub 491.98 to 503.98 um, from 2347.00 to 2400.00 um

The script now gives offsets as centres, counts sets, keeps the VSS bus 1 um
inside the core (the grid builder checks the offset as if it were the lower
edge), draws stubs for both rails out to the die edge, and stops with an error
if it finds no VSS bus to cut.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - top TopMetal2 strap (VSS), upper edge
     - 2391.3 um, under the taps
     - 2291.3 um, 44 um below the VDD bus
   * - VDD bus
     - 2335.0 to 2359.0 um, 2347.0 to 2371.0 um intended
     - 2335.0 to 2359.0 um
   * - VSS bus
     - 2364.0 to 2388.0 um, not cut
     - 2364.0 to 2388.0 um, five 22 um gaps
   * - VSS taps
     - pin shapes alone above 2388.0 um
     - 12 um stubs from the bus to the die edge
   * - VDD stubs crossing VSS metal
     - 5
     - 0
   * - taps on TopMetal2 at the north edge
     - 5 VDD, 5 VSS
     - 5 VDD, 5 VSS

Placement and timing did not change, since the grid lies above the signal
layers. The floorplan check now counts the taps of each rail at the north
edge. No DRC, LVS or IR drop run has judged the grid yet.
