Reports on the routed layout
============================

These reports read the routed database (``build/katsura_siso/route.odb``),
its extraction (``route.spef``) and the router's DRC report as they are, and
never rebuild them. Each router session loads one corner. All of them pass on
the current route, and each has a failing case that it rejects.

Clock tree
----------

``make clock-report`` takes the late rising arrival of clk at every sink,
with the constraints' 5% derates: 11,465 flop clock pins and 36 macro clock
pins, the BIST clock pins of the ten macros among them. The 67 flops of the
test access port are reached by clk only in test mode, so they are left out.
The figures agree with the routing stage's own report.

::

   clock_report: slow clk insertion delay 2.262 ns, limit 3.000 ns ok
   clock_report: slow clk skew            0.384 ns, limit 0.600 ns ok
   clock_report: fast clk insertion delay 0.980 ns, limit 3.000 ns ok
   clock_report: fast clk skew            0.157 ns, limit 0.600 ns ok

The macros are clocked earliest (1.878 ns at the slow corner, at engine 1's
first metric store), as the tree builder's skew bound allows for their read
paths. Routing moved the spread by less than 0.1 ns at either corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock tree stage, estimated wires
     - Routed, extracted
   * - slow
     - 1.937 to 2.248 ns, skew 0.310 ns
     - 1.878 to 2.262 ns, skew 0.384 ns
   * - fast
     - 0.908 to 1.110 ns, skew 0.201 ns
     - 0.822 to 0.980 ns, skew 0.157 ns

The failing case puts 4 pF on the clock leaf of that metric store
(``tests/cases/clock_heavy_leaf.tcl``), and the report then gives 6.549 ns
of insertion delay and 4.671 ns of skew.

Routed layout gates
-------------------

``make check-route`` times each mode (func, shift, capture) at each corner
in a session of its own and judges the figures against ``signoff/pending``,
whose keys are the sign-off's (``katsura_siso:slack:setup/func/slow``). The
158 spare flops have their clock tied off, so their pins are not counted as
unconstrained.

.. list-table::
   :header-rows: 1

   * - Gate
     - Result
   * - illegal macros
     - 0 of 10
   * - supply pins on no supply net
     - 0 of 625,042
   * - VDD and VSS in one piece
     - yes
   * - unrouted signal nets
     - 0 of 154,261
   * - router DRC violations
     - 0
   * - unconstrained endpoints, names that match nothing
     - 0 in every mode and corner
   * - setup slack, func, slow and fast
     - +0.265 ns, +3.136 ns
   * - hold slack, func, slow and fast
     - +0.200 ns, +0.083 ns
   * - setup slack, shift and capture, slow and fast
     - +1.658 ns, +3.452 ns
   * - hold slack, shift and capture, slow and fast
     - +0.200 ns, +0.083 ns

The final database gives the same figures with the routed extraction, and
so do its clock arrivals.

The failing case raises the setup uncertainty of clk to 0.6 ns
(``tests/cases/route_setup_miss.tcl``), which gives -0.105 ns over 62
endpoints (TNS -1.945 ns). With no pending row that fails, and with the row
in ``tests/cases/route_setup_miss.pending`` it passes as pending.

Layout figures
--------------

``make check-layout`` runs the floorplan check on the final DEF once it
exists, else on the routed one. The engine bands are taken from the placed
DEF, because the clock tree stage removes the fences. The final DEF gave the
same figures as the routed one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed layout
     - Limit
   * - utilization, cells over the core less the macros
     - 58.6% (2.129 of 3.633 mm2)
     - 62%
   * - engine 0 and engine 1 bands
     - 61.4%, 60.1%
     - 70%
   * - scan chains
     - 16 of 720 to 721 flops, 0.14% apart
     - 2%
   * - spare cells
     - 158 groups, 1.01% of cell area, farthest cell 130.9 um
     - about 1%, 150 um

The failing case ``layout_short_chain.def`` (written by ``tests/cases/make_bad_layouts.py``) has one chain of 9
flops beside chains of 10, which the check reports as 10% apart. The failing
case ``layout_sync_end.def`` has 16 chains of 10 flops, chain 0 ending on
``u_reset_sync.stage[0]``, which the check reports as a chain that ends on a
synchronizer flop.

Netlist checks
--------------

The netlist written from the routed database passes the scan shift through
all 16 chains, the reset check and the equivalence check with the RTL (35 s).
``make bist-sim`` runs a short testbench that starts the march through the
test access port and polls BIST_STATUS. It reads 00000002 after 23 polls,
with ``in_ready`` low for exactly 5,127 cycles. With ``A_BIST_EN`` of engine
1's third metric store tied to 0, the status reads 00000X0X and the
testbench names that macro.

Not checked
-----------

- Both corners read one extraction, since the kit flow has one rule set.
  Sign-off extracts its own with maximum and minimum RC.
- ``make handoff`` wrote every view but the GDS, which ``make gds`` had not
  yet written, so the target failed. The timing models leave out the
  constraints' path exceptions with ``-through`` or ``-to``, as the router
  warns, and the written SDCs take their port budgets from an inner
  register's clock pin.
- The BIST testbench checks a passing march and a macro cut off from its
  BIST port, not a fault inside a macro, because the kit's SRAM model takes
  none.
