First synthesis at four engines
===============================

The first synthesis of the full RTL at ``ENGINES`` = 4 counted 327,120 cells
and 27,203 registers, three times the planned 110,000 cells and over twice
the 150,000 cells that sign-off can take at one level. The RTL was the working
tree on top of commit 9f00e28, synthesized with ``make synth`` (slow corner,
registers kept under their RTL names, ``siso_engine`` kept as a module,
constraints from ``constraints/func.sdc``). Synthesis estimated that the
clock would be missed by 1.42 ns after layout, and ``results.rpt`` gave:

::

   cells 327120
   registers 27203
   area 7045861.057
   worst slack -1.7595

The area includes the 20 macros (2.783 mm2), so the standard cells take
4.263 mm2, and 4.658 mm2 once every flop is a scan flop (14.5 um2 more each).
A second synthesis with every unit kept apart gave the count by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each
     - Flops each
     - Cells in all
   * - ``siso_combine``
     - 4
     - 23,674
     - 878
     - 94,696
   * - ``siso_acs``
     - 12
     - 8,090
     - 96
     - 97,080
   * - ``siso_branch_metric``
     - 12
     - 6,570
     - 756
     - 78,840
   * - ``siso_correlator``
     - 8
     - 2,210
     - 36
     - 17,680
   * - ``siso_symbol_buffer``
     - 4
     - 3,996
     - 1,824
     - 15,984
   * - ``siso_engine_ctrl``
     - 4
     - 2,069
     - 548
     - 8,276
   * - ``siso_metric_store``, ``siso_bist_march``, engine glue
     - 4
     - 1,840
     - 552
     - 7,360
   * - top level (distributor, configuration, lanes, BIST, TAP)
     - 1
     - 6,034
     - 1,491
     - 6,034

Each engine comes to 80,275 cells and 1.04 mm2 of standard cells, against
35,000 to 45,000 cells in the plan. The branch metric units register all 64
gammas (704 flops each, three per engine), the write queue of the symbol
buffer is 1,536 flops, and the combine alone is larger than a whole engine was
planned to be.

Synthesis inferred no clock gates, as it reported for both modules that no
enable could be taken. It did not at a 20 ns clock or without the register
policy either, so the 164 gates are all those of ``siso_clock_gate``. Why
none is inferred is not known yet. The messages are in
``tools/log_excerpts.rst``.

Outcome
-------

No value of ``ENGINES`` from 2 to 5 met both the 7 mm2 slot and the
150,000-cell limit with this RTL (see ``outline.rst``). The engines were made
smaller and ``ENGINES`` was set to 2, which synthesizes to 137,203 cells.
The syntheses in between are rows of ``runs.csv``.
