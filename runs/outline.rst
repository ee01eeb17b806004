Outline from the trial synthesis
================================

The core is the macro area plus the routed cell area over 0.62, and the
routed cell area is the synthesized area with scan flops times 1.15 for the
clock tree, repair and spares. The die adds a 10 um margin on each side and is
twice as wide as tall.

Four engines
------------

The first synthesis at four engines (``first_synthesis.rst``) gave these
figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Four engines
     - Each engine
   * - macros
     - 2.783 mm2
     - 0.696 mm2
   * - standard cells, synthesized
     - 4.263 mm2
     - 1.037 mm2
   * - with scan flops
     - 4.658 mm2
     - 1.134 mm2
   * - routed (times 1.15)
     - 5.357 mm2
     - 1.304 mm2
   * - core (macros plus routed over 0.62)
     - 11.42 mm2
     - 2.80 mm2

The top-level logic adds about 0.23 mm2 of core, so the core is 2.80 mm2 an
engine plus 0.23 mm2.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Core
     - Fits 7 mm2
     - Cells
     - Within 150,000
   * - 2
     - 5.83 mm2
     - yes
     - 166,600
     - no
   * - 3
     - 8.63 mm2
     - no
     - 246,900
     - no
   * - 4
     - 11.42 mm2
     - no
     - 327,120
     - no

Four engines needed a die of 4,800 x 2,400 um (11.52 mm2), on which the
placement runs of ``first_placement.rst`` were made. To fit 7 mm2 at four
engines, an engine would have to come to about 0.52 mm2 of synthesized
standard cells with scan flops, under half of its size then.

Two engines
-----------

``ENGINES`` was then set to 2, and the engines were made smaller (folded
branch metrics, a write queue of 8 words). Synthesis at two engines gave
137,203 cells and 11,533 registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - macros (8 two-port, 2 single-port)
     - 1.392 mm2
   * - standard cells, synthesized
     - 1.789 mm2
   * - with scan flops (11,533 x 14.5 um2)
     - 1.956 mm2
   * - routed (times 1.15)
     - 2.249 mm2
   * - core
     - 5.020 mm2
   * - die, 3,200 x 1,600 um
     - 5.12 mm2

The core that the floorplan builds is 3,179.5 x 1,576.3 um (5.012 mm2),
which gives 62.1% on the routed estimate. The two metric store rows
(2,802 um with 20 um gaps) lie against the east side, one on the north and
one on the south edge of the core, and leave a west column of 378 um. Each
engine's strip is about 788 um tall, with a logic band of about 558 um beside
its row.
