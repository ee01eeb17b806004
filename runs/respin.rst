Release 2.0 layout runs
=======================

Release 2.0 is release 1.1's function, with the clamp register in the RTL,
built again on all layers for lower power (``runs/power.rst``). Its RTL is
commit ac8f475's ``lp/rtl/``, and every run below synthesizes it the same
way: 126,295 cells with 7,814 registers and 2.931 mm2 of area with the
macros, against release 1.0's 137,203 cells and 11,533 registers
(``build/katsura_siso_lp/synth/results.rpt``). The layout is release 1.0's
floorplan and flow with the settings of ``flow/katsura_siso_lp.mk``. Only
the outline, the west column and the fill tiles' distance to drawn metal
differ from release 1.0, and from r5 on the south-edge test pins stand at
release 1.0's places. Every run was built with ``make
CONFIG=katsura_siso_lp gds``, runs r2 to r4 on clean clones of the commit
named and r5 and r6 in the working checkout at the commit named, and the
figures are the flow's own (``logs/*.log``) unless a check is named.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Die (um)
     - Setup slow / hold fast, routed (ns)
     - After the ECO stage (ns)
     - clk skew slow / fast (ns)
     - Outcome
   * - r1
     - e897278
     - 2984 x 1492
     - +0.176 / +0.043
     - +0.176 / +0.091
     - 0.281 / 0.108
     - utilization 62.99%, over the 62.5% check; Metal2 window 24.9%;
       first whole sign-off (below)
   * - r2
     - 139817b
     - 3000 x 1500
     - +0.062 / +0.045
     - +0.059 / +0.096
     - 0.218 / 0.116
     - utilization 61.24%; tied spare flop 234.6 um from a buffer between
       two macros
   * - r3
     - acd9d1c
     - 2994 x 1497
     - +0.004 / +0.004
     - +0.057 / +0.090
     - 0.368 / 0.210
     - utilization 61.24%; spares pass
   * - r4
     - 5d546a4
     - 2982 x 1491
     - +0.223 / +0.040
     - +0.223 / +0.080
     - 0.252 / 0.120
     - every own check passes; its sign-off of record failed rtl alone;
       the test pins are out of release 1.0's order
   * - r5
     - 36178a9
     - 2982 x 1491
     - +0.187 / +0.048
     - +0.187 / +0.091
     - 0.213 / 0.104
     - test pins at release 1.0's places; utilization 62.78%, over the
       62.5% check
   * - r6
     - fa05551
     - 2990 x 1495
     - +0.203 / +0.053
     - +0.203 / +0.095
     - 0.306 / 0.106
     - utilization 62.25%; the release layout

Every run ended with 0 router DRC violations and 0 antenna violations.

Outline
-------

The outline was first derived from release 1.0's ratio of routed to
synthesized cell area (1.20), which put 1.85 mm2 of routed cells in
2984 x 1492 um at 62%. The routed cells then came to 1.872 mm2, 1.849 mm2
and 1.838 mm2 in runs r1 to r3, because the repair buffers differ from run
to run, and the project's check wants 61.5% to 62.5%:

==========  ===========  ===========  ===========
Run         Cells (mm2)  Free (mm2)   Utilization
==========  ===========  ===========  ===========
r1          1.872        2.971        62.99%
r2          1.849        3.019        61.24%
r3          1.838        3.001        61.24%
r4          1.850        2.966        62.39%
r5          1.862        2.966        62.78%
r6          1.861        2.989        62.25%
==========  ===========  ===========  ===========

Free is the core less the macros, as ``make check-layout`` counts it on
each final DEF. Run r4's outline was set for r3's cells at 62.1%. The
same netlist at the same outline routed 1.850 mm2 in r4 and 1.862 mm2 in
r5, where only the test pins moved: the timing repair's buffers and sizes
differ from run to run (r5 had 1,540 fewer 8-site decaps, 452 more
``inv_1`` and 434 more ``inv_2`` than r4), so one run's cell area is no
ground for the outline. From r6 the outline is set for the mean of r1 to
r5, 1.854 mm2, at 62.0%: 2990 x 1495 um leaves 2.989 mm2, and the five
runs' extremes would fill it to 61.5% and 62.6%. The west column's
density falls from 0.525 to 0.497, so the metric store rows keep gaps of
20.16 um.

Spares between the macros
-------------------------

The floorplan shares the space east of the west column among the metric
store rows' gaps. In r2 these gaps grew to 32.6 um, and the placer put
repair buffers in the 12.6 um left between the macro halos. The nearest spare
group lay north of the macro row, so ``make spare-gds`` failed::

  spare_report: tied flop        FAIL largest 234.6 um from load_slew83774 (sg13g2_buf_2) at (855.1, 13.2), 38 cells beyond 150 um, 128 left

From r3 on, the west column is widened (``TOP_COLUMN_DENSITY``) until the
gaps are 20.16 um, the two halos, and no cell fits between the macros.
Run r4 passes with the farthest cell 116.9 um from a whole group.

Test pins
---------

Release 1.0's floorplan orders the input and lane pins, but leaves the
39 test pins of the south edge to the pin placer within their span, so
r1 to r4 had them in another order than release 1.0 (r4's sixth pin from
the west was ``scan_in[14]``, release 1.0's ``scan_out[0]``). From r5 the
floorplan fixes each at release 1.0's place (``TEST_PIN_PLACES``, the x of
each pin's centre in release 1.0's final DEF), and release 1.0's own
floorplan, which sets none, is rebuilt byte for byte. The floorplan and
layout checks compare the pins of each edge, in order, with
``lp/pin_order.txt``, written from release 1.0's final DEF by ``make
pin-order-release10``: r4's final DEF fails it at south pin 6, r5 and r6
pass with 184 pins on three edges.

Fill
----

With the project's tiles 0.6 um off drawn metal, r1's Metal2 window at
(1200, 400) reached 24.9% against the kit's 25% (``make density``), and
the sign-off's DRC found the same window as M2Fil.h. The tiles keep
0.5 um off drawn metal in the respin (``FILL_TILE_KEEP``), above the
kit's 0.42 um, and r4's lowest windows are Metal5 27.5% and Metal2 28.4%.
Release 1.0 and the ECO keep 0.6 um.

Clock tree
----------

The tree keeps release 1.0's settings: the 0.15 ns skew bound, the early
macro clocks and full leaves. In r3 the clock tree stage reported
-1.557 ns at the slow corner on the reset into engine 1's combine, from the
wider west column, which the routing stage's repair closed. Run r4's tree
stage ended at setup +0.231 ns (slow) and hold +0.100 ns (fast). The
respin takes its clock power from the 3,719 registers that no longer
exist, and no other clock measure was tried.

First whole sign-off
--------------------

``signoff run signoff/katsura_siso_lp.toml -j 4`` on r1's filled GDS
(``build/signoff/katsura_siso_lp-run1``, commit e897278's layout) ended
SIGNOFF FAIL with 26 checks passed and four failed:

- rtl: 28 registers (``u_output.out_llr`` and the combines'
  ``stage4_unopposed``) with next states that differ from the RTL, while
  the equivalence check passed. Synthesis rebuilds the clamp up to the
  lane register, so these join the retimed registers.
- crossings: ``u_tap.ir_shift[1]`` (tck) to ``scan_out[15]`` in
  functional mode, because chain 15 ends in a test access port register.
  It is listed as a crossing of scheme other.
- drc: the Metal2 window above.
- record: no row yet.

Its power was 203.24 mW against release 1.1's 236.79 mW, with setup
+0.177 ns and hold +0.091 ns. After that run the RTL was frozen
(README). No RTL change followed.

Runs of record
--------------

Each is ``signoff run signoff/katsura_siso_lp.toml --record`` on the filled
GDS of the run named, with 5 or 6 jobs:

- ``katsura_siso_lp-record1`` on r4, commit a982a26's settings: SIGNOFF
  FAIL, 28 passed, rtl failed on 28 registers (``stage5_unopposed``
  elements 0 and 2, LLR 0 and 2 of each lane), the pattern of three-element
  unpacked arrays named in reverse order by synthesis and the check's RTL
  reader. Commit 4eaaf83 leaves them unpaired, and the miss stood as a
  pending row. Setup +0.222 ns, hold +0.058 ns, 202.20 mW, IR 0.514%.
- ``katsura_siso_lp-record2`` on r4 and ``katsura_siso_lp-record3`` on r5
  were stopped before their end, the first to free the machine, the second
  when r5 missed the utilization check.
- ``katsura_siso_lp-record4`` on r6, commit 4eaaf83's settings: SIGNOFF
  FAIL, 28 passed; the rtl comparison passed, and the check failed only
  because the pending row ``katsura_siso_lp:rtl:registers`` had nothing
  left under it. The row was removed (commit ad7d94a).
- ``katsura_siso_lp-record5`` on r6 with the row removed (commit ad7d94a):
  SIGNOFF PASS, 29 passed, 96 minutes beside CI; the sign-off of record
  (README, Release 2.0). Its 22 figures equal record4's, which are in
  ``runs/signoff.csv``.

::

   PASS  rtl          7 of 7 items passed, 4950 s
   PASS  ir           2 of 2 items passed, 3632 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS katsura_siso_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run ``signoff run signoff/katsura_siso_lp.toml --release -j 8``
on the same GDS (``build/signoff/katsura_siso_lp-release1``, commit
edc5cd8, alone on the machine, 68 minutes)::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
