Release 1.0
===========

Release 1.0 is the layout of run f1 (``runs/closure.rst``), built from
commit bbdb683 and signed off by the run of record
``build/signoff/katsura_siso-record1`` on commit d69db44. Every figure below
is measured on the files that are handed off: the final database
(``build/katsura_siso/final/katsura_siso.odb``), the filled GDS streamed from
it, and the netlist written from it.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Figure
     - Source
   * - spare-cell spacing
     - 160 groups of 8 cells and their ties, the largest distance from a
       standard cell to a group 113.2 um (limit 150 um), groups 1.07% of
       cell area
     - ``make spare-gds`` on the final GDS
   * - density of every layer
     - every layer within its global and window limits, lowest window
       Metal5 26.8%, lowest global Metal2 36.0% (table in ``runs/fill.rst``)
     - ``make density`` on the final GDS
   * - static IR drop at the workload's power (236.1 mW)
     - VDD 0.622% (7.46 mV), VSS 0.661% (7.94 mV), against 1.6%, which is
       the 2% limit at 1.25 times the power (the specification, Power grid
       and drop)
     - sign-off ``ir`` of the run of record
   * - memory BIST through the test access port at 128 MHz
     - BIST_STATUS done (00000002) 5,511 cycles after the request, no fail,
       on all 10 macros
     - ``make bist-sim`` on the final netlist
   * - scan shift through all 16 chains
     - 16 chains of 720 and 721 flops shifted 977 cycles with every bit
       unchanged
     - ``make scan-sim`` on the final netlist
   * - four-state reset check
     - no control output unknown in 400 cycles
     - ``make reset-x-layout`` on the final netlist

Lines of the logs:

::

   spare_report: distance         ok   largest 113.2 um from engines[1].u_engine._103022_ (sg13g2_nand2_1) at (2309.3, 478.2), limit 150 um
   density: Metal5     global  47.4% (35 to 60), 21 windows  26.8% at (1600, 400) to  58.5% at (0, 770) (25 to 75)  PASS
   bist: cycle 6180, BIST_STATUS 00000002 after 23 polls, 5511 cycles after the request
   BIST PASS: march passed on 10 macros through the test access port
   SCAN PASS: 16 chains shifted 977 cycles
   RESET_X PASS: no control output unknown in 400 cycles

Hand-off views
--------------

``make handoff`` writes the views from the final database, one session a
corner for the timing model and SPEF, and then runs the two view checks.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``katsura_siso.gds`` (the signed-off filled GDS)
   * - abstract
     - ``katsura_siso.lef``
   * - timing models
     - ``lib/katsura_siso_slow.lib``, ``lib/katsura_siso_fast.lib``
   * - netlist
     - ``katsura_siso.v``
   * - parasitics, extracted and scaled as sign-off does
     - ``spef/katsura_siso_slow.spef``, ``spef/katsura_siso_fast.spef``
   * - constraints
     - ``sdc/katsura_siso_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
   * - pin order
     - ``katsura_siso.pins``

::

   check_views: LEF size equals the GDS die outline, 3140.000 by 1570.000 um
   check_views: 194 LEF pin shapes compared with the GDS
   check_views: 184 LEF signal pins compared with 184 pins of the pin order
   check_views: PASS within a tolerance of 1 nm
   port_timing: slow clock-to-output, 304 figures, largest difference +0.0029 ns at out_index[6] rise max (model 3.1827 ns, layout 3.1798 ns)
   port_timing: slow 572 figures within 0.010 ns: PASS
   port_timing: fast setup, 134 figures, largest difference +0.0015 ns at in_tag[1] rise max (model -0.3016 ns, layout -0.3031 ns)
   port_timing: fast 572 figures within 0.010 ns: PASS

Each check fails on its bad input: ``make check-views-fails`` catches a LEF
pin moved off its GDS shape, and ``make check-port-timing-fails`` catches
``out_valid[0]`` made 0.21 to 0.27 ns later than its model by 0.2 pF.

Release run
-----------

``signoff run signoff/katsura_siso.toml --release`` on the same GDS, commit
d69db44, 12 cores, 36 minutes (``build/signoff/katsura_siso-release1``):

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` item compares 24 figures with ``runs/signoff.csv`` and finds
them all within the record's 2%. The notes that the run prints, and which
stand as open points of the release:

::

   note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   note: not a full proof: 152 of 37740 compare points rest on 20000 random cycles (engines[0].u_engine.u_acquisition_correlator.out_products[0], ...)
   note: compared only with scan_en = 0
   note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin shapes on TopMetal2
   note: activity comes from a run without cell delays, so glitch power is left out

Reproduction
------------

The build folder was empty at the start of this work, and every result
above was rebuilt from committed files by ``make final``, ``make gds``,
``make handoff``, the sign-off runs and the checks, one after another.

``make signoff SIGNOFF_JOBS=3`` was then started at 18:33 on a clean clone of
commit 43bf243 with an empty HOME, beside the extra-rules run, so its
sign-off had three cores. It rebuilt the layout from synthesis to the filled
GDS. The final DEF equals that of run f1 line for line apart from its header,
the ECO ends at the same slack (setup +0.207 ns slow, hold +0.087 ns fast),
and the fill draws the same tiles (87,953 on Metal2 to 104,305 on Metal5).
Its sign-off ends SIGNOFF PASS (29 passed, the record's figures within 2%;
``lock`` has nothing to compare in a clone without the specification's lock
folder beside it), and every own check after it passes: density and its
failing case, spare-gds and its failing case, the clock report (skew
0.205 ns slow, 0.095 ns fast), check-layout, scan shift, BIST and the reset
check on the final netlist, and equivalence of the final netlist with the
RTL. The whole command took 93 minutes 41 seconds.

CI (``.ci/run``) passed on a clean clone of commit d69db44 with an empty
HOME (27 steps, 0 failed, 22 minutes 48 seconds, beside the release run), and
again on commit 6dd64c8 (27 steps, 0 failed, 17 minutes 10 seconds).

Rebuild on a new machine
------------------------

The machine of the runs above was replaced, and its build folders are gone.
On the new machine, with an empty build folder, ``make signoff
SIGNOFF_JOBS=6 SIGNOFF_OUT=build/signoff/katsura_siso-s4`` ran on commit
a7bf775 from 20:44 to 22:33, beside a CI run. The sign-off command was
version 1.6d. Its ECO stage ends at f1's figures (setup +0.207 ns slow, hold
+0.087 ns fast, fast setup +3.144 ns), and the whole sign-off on the filled
GDS ends:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the run of record's: setup +0.208091 ns, hold
+0.086729 ns, 236.136 mW, IR drop 0.661% (7.936 mV), clock latency
2.242 ns and skew 0.161 ns. Every own check after it passes: density
(lowest window Metal5 26.8%) and its failing case, spare-gds (113.2 um) and
its failing case, the clock report (2.427 ns and 0.205 ns slow), check-layout
(62.39%), scan shift, BIST, the reset check and equivalence of the final
netlist with the RTL. The hand-off views, built before the sign-off, passed
both view checks. The per-corner comparison
of the flow with this run is in ``runs/closure.rst`` (Every corner of f1).
CI passed on a clean clone of a7bf775 with an empty HOME on the same
machine (27 steps, 0 failed, 26 minutes, beside this run), and on a clean
clone of 002907f (27 steps, 0 failed, 30 minutes, beside the release run
below on six cores; 17 minutes alone on 6dd64c8).

``signoff run signoff/katsura_siso.toml --release -j 6`` then ran on the
same final GDS from 22:45 to 00:16 (``build/signoff/katsura_siso-release2``,
commit 002907f, whose layout is unchanged from a7bf775):

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off constraints of each mode now resolve their port budgets on the
ECO's extracted slow-corner wires; the reference register of the functional
mode's stream ports moved from ``forward_advance`` to ``data_index[7]`` of
engine 0's controller. ``make handoff`` was rerun on the same database
after that change, and both view checks pass again (LEF at 1 nm; Liberty
572 figures a corner within 0.010 ns, largest 0.0029 ns slow and 0.0015 ns
fast).


Memory faults
-------------

The BIST simulation of the final netlist also runs with one macro pin held
stuck, so that you can see the march fail. ``make bist-faults
LAYOUT_DB=build/katsura_siso/final/katsura_siso.odb THREADS=4`` ran on
commit 643898c. It writes the netlist into
``build/katsura_siso/bist_faults/katsura_siso`` and runs the testbench four
times, once clean and once for each fault that ``+bist_fault=NAME`` selects.
The fault is a ``force`` from time 0 on a pin of the kit's SRAM model as the
netlist instantiates it. A fault run passes only when BIST_STATUS reads done
with the summary bit and the fail bit of the forced macro alone
(Katsura-SISO interface, Test access port). Every address is read both as
all zeros and as all ones, so either stuck value on a data-out bit is seen.
With ``A_BIST_ADDR[7]`` at 0, addresses 128 to 255 of the symbol buffer fall
on 0 to 127.

.. list-table::
   :header-rows: 1

   * - Run
     - Forced pin
     - BIST_STATUS
     - Failed macro
     - Cycles after the request
     - Simulation
   * - clean
     - none
     - 00000002
     - none
     - 5,511
     - 4 s
   * - ``buffer_data``
     - ``engines[0].u_engine.u_buffer.u_sram.u_macro`` ``A_DOUT[17]`` at 1
     - 0000000e
     - engine 0 symbol buffer
     - 5,511
     - 4 s
   * - ``store_data``
     - ``engines[1].u_engine.u_store.macros[1].u_sram.u_macro``
       ``B_DOUT[5]`` at 0
     - 00000406
     - engine 1 metric store 1
     - 5,511
     - 3 s
   * - ``buffer_address``
     - ``engines[1].u_engine.u_buffer.u_sram.u_macro`` ``A_BIST_ADDR[7]``
       at 0
     - 00000106
     - engine 1 symbol buffer
     - 5,511
     - 4 s

The whole target took 20 seconds with the netlist export. Lines of its
output:

::

   bist: fault store_data, engine 1 metric store 1 B_DOUT[5] stuck at 0
   bist: cycle 6180, BIST_STATUS 00000406 after 23 polls, 5511 cycles after the request
   bist: BIST_STATUS 00000406 as expected; engine 1 metric store 1 failed
   BIST PASS: march caught fault store_data through the test access port
   bist-faults: PASS, the clean run passed and the march caught each fault on its own macro

The target fails when a fault run does not read its own word. On a copy of
the checkout whose testbench left out the force of ``buffer_data``, that run
read 00000002 and the target ended ``bist-faults: FAIL, 1 of 4 runs``. A
copy with the force of ``store_data`` moved to metric store 2 read 00000806
in a simulation of its own and failed against 00000406.

The march drives the macros' BIST pins, and a macro takes them over its
functional pins (address, data in, enables and clock) while ``A_BIST_EN`` is
high. A copy that forced ``A_ADDR[7]`` instead of ``A_BIST_ADDR[7]`` on
engine 1's symbol buffer read 00000002, so the BIST does not cover the
functional pins or the flops in front of them, apart from the shared data
out. A fault inside a macro's array was not tried,
because the kit's model takes none. ``make bist-faults`` is not part of CI
or of ``make signoff``.

Release 1.1
===========

Release 1.1 is the first ECO on release 1.0: the LLR clamp register
(``runs/eco1.rst``). Its layout is release 1.0's final database with spare
cells connected in metal and via layers only, built by ``make eco1`` (run
e6, commit f6c0ed6) and signed off with ``signoff/katsura_siso_eco1.toml``.
Every figure below is measured on the ECO's own files: the final database
``build/katsura_siso_eco1/final/katsura_siso.odb``, its filled GDS and the
netlist written from it.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Figure
     - Source
   * - spare cells still tied, and their reach
     - 1,015 of 1,280 spare cells and 94 of 160 groups still tied (0.89% of
       cell area). The farthest standard cell lies 425.8 um from a tied
       flop, 402.7 um from a tied NAND2, 406.2 um from a tied NOR2,
       290.8 um from a tied inverter, 622.4 um from a tied MUX2 and
       635.2 um from a whole group, against 150 um: six pending rows of the
       project, since a metal-only change cannot add spares
     - ``make spare-gds-eco1`` on the ECO's GDS
   * - density of every layer
     - every layer within its global and window limits, lowest window
       Metal5 26.7%, lowest global Metal2 36.0%
     - ``make density-eco1``
   * - memory BIST through the test access port at 128 MHz
     - BIST_STATUS done (00000002) 5,511 cycles after the request, no fail,
       on all 10 macros; each of the three forced macro faults reads that
       macro's fail bit alone
     - ``make bist-sim``, ``make bist-faults`` on the ECO's netlist
   * - scan shift through all 16 chains
     - 16 chains of 720 to 727 flops (0.96% apart), the 23 new flops in
       chains 2, 5, 7, 8 and 9, shifted 983 cycles with every bit unchanged
     - ``make check-layout``, ``make scan-sim`` on the ECO's netlist
   * - four-state reset check
     - no control output unknown in 400 cycles
     - ``make reset-x-layout`` on the ECO's netlist
   * - hand-off views
     - LEF against the GDS and the pin order PASS at 1 nm (194 pin shapes,
       184 pins); Liberty against the layout's port timing PASS, 572
       figures a corner within 0.010 ns
     - ``make handoff-eco1``

Lines of the logs:

::

   spare_report: tied 137 of 160 flop, 270 of 320 nand2, 260 of 320 nor2, 236 of 320 inv, 112 of 160 mux2, 94 of 160 groups whole
   spare_report: whole group      pending largest 635.2 um from u_output.out_index[8]$_DFF_PP0_ (sg13g2_sdfrbpq_1) at (3121.2, 1030.1), 47808 cells beyond 150 um, 94 left, listed as spare_distance_eco1_group
   density: Metal5     global  47.0% (35 to 60), 21 windows  26.7% at (1600, 400) to  58.0% at (0, 770) (25 to 75)  PASS
   check_floorplan: scan chains                ok   16 chains of 720 to 727 flops (0.96% apart), 0 of 11533 flops on no chain, 0 links inverted
   SCAN PASS: 16 chains shifted 983 cycles
   BIST PASS: march passed on 10 macros through the test access port
   bist-faults: PASS, the clean run passed and the march caught each fault on its own macro
   RESET_X PASS: no control output unknown in 400 cycles
   check_views: PASS within a tolerance of 1 nm
   port_timing: fast 572 figures within 0.010 ns: PASS

Release run
-----------

``signoff run signoff/katsura_siso_eco1.toml --release`` on the ECO's filled
GDS, commit a0e6ff9 with the layout of f6c0ed6, 10 cores, 57 minutes
(``build/signoff/katsura_siso_eco1-release1``), beside a CI run of the same
commit:

::

   PASS  frozen       4 of 4 items passed
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS katsura_siso_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its ``record`` item compares 25 figures with the ECO's rows of
``runs/signoff.csv`` and finds them all within 2%. Among the notes it
prints, these stand as open points of release 1.1:

::

   note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/eco1_clamp.sdc:11, constraints/eco1_clamp.sdc:12
   note: not a full proof: 150 of 37809 compare points rest on 20000 random cycles (engines[0].u_engine.u_acquisition_correlator.out_products[0], ...)

The multicycle paths rest on the testbench's port check of the four cycles
after a status word (``runs/eco1.rst``), not on a proof. The mutants check
still lists release 1.0's two survivors, which ``make proof-mutants`` proves
unable to change an output (``runs/mutants.rst``).

make signoff from an empty build folder
---------------------------------------

``make signoff SIGNOFF_JOBS=6`` ran on a clean clone of commit 6bf01cb
(``/var/cache/katsura_siso/release11``, its ``build/`` a link to an empty
folder, HOME an empty folder) from 09:03 to 12:34 on 2026-12-23, in
210 minutes 36 seconds, and ended with exit status 0. It rebuilt release
1.0 from synthesis to the filled GDS and its hand-off views, signed it off,
ran its own checks, and then patched the ECO's sources and netlist, ran the
ECO stage on the rebuilt release 1.0 database, and signed off and checked
the ECO. The lock item reads N/A in both runs, because a clean clone has no
locked copy beside it to compare. Everything else ran:

::

   SIGNOFF PASS katsura_siso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s

Both ``record`` items find every figure within 2% of ``runs/signoff.csv``:

==========================  =============  ==========
Figure                      Release 1.0    Release 1.1
==========================  =============  ==========
setup slack (ns)            +0.2081        +0.2103
hold slack (ns)             +0.0867        +0.0862
power (mW)                  236.14         236.79
IR drop (%)                 0.661          0.663
==========================  =============  ==========

The own checks passed on both final layouts: density (0 misses) and the
unfilled GDS refused, spares (release 1.1 with its six pending distances)
and the three failing cases of the spare report, the clock report (0.205
and 0.095 ns of skew on release 1.0), utilization 62.39% with the chains,
scan shift (977 cycles on release 1.0, 983 on release 1.1), BIST, the
BIST faults on release 1.1, the four-state reset, equivalence of each
final netlist (52 s and 77 s), and on release 1.1 the hand-off views with
their checks and the failing port-timing case. No step failed, so nothing
was rerun.

Release 2.0
===========

Release 2.0 is layout run r6 of ``runs/respin.rst``, built from commit
fa05551 with ``make CONFIG=katsura_siso_lp gds`` and signed off by the run
of record ``build/signoff/katsura_siso_lp-record5`` (``signoff run
signoff/katsura_siso_lp.toml --record -j 6``, commit ad7d94a's settings).
Every figure below is measured on the final database
(``build/katsura_siso_lp/final/katsura_siso.odb``), the filled GDS and the
netlist written from it, each with ``make CONFIG=katsura_siso_lp`` in the
working checkout.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Figure
     - Source
   * - spare-cell spacing
     - 124 groups of 8 cells and their ties, the largest distance from a
       standard cell to a group 117.4 um (limit 150 um), groups 0.96% of
       cell area
     - ``make spare-gds`` on the final GDS
   * - density of every layer
     - every layer within its global and window limits, lowest window
       Metal5 26.8%
     - ``make density`` on the final GDS
   * - utilization and chains
     - 62.25% (1.861 mm2 of cells in 2.989 mm2), 16 chains of 488 and 489
       flops, 184 pins in release 1.0's order
     - ``make check-layout`` on the final DEF
   * - static IR drop at the workload's power (202.37 mW)
     - VDD 0.527% (6.33 mV), VSS 0.536% (6.44 mV), against 1.6%
     - sign-off ``ir`` of the run of record
   * - memory BIST through the test access port at 128 MHz, and three
       memory faults
     - BIST_STATUS done (00000002) 5,511 cycles after the request, no fail,
       on all 10 macros; each fault caught on its own macro
     - ``make bist-sim``, ``make bist-faults`` on the final netlist
   * - scan shift through all 16 chains
     - 16 chains of 488 and 489 flops shifted 745 cycles with every bit
       unchanged
     - ``make scan-sim`` on the final netlist
   * - four-state reset check
     - no control output unknown in 400 cycles
     - ``make reset-x-layout`` on the final netlist
   * - equivalence
     - the final netlist EQUIVALENT to the RTL in 51 s
     - ``make equiv-layout`` on the final netlist
   * - hand-off views
     - LEF against the GDS and the pin order within 1 nm; 572 port timing
       figures a corner within 0.010 ns (largest 0.0027 ns, slow
       clock-to-output of ``out_llr[35]``)
     - ``make handoff`` (``check-views``, ``check-port-timing``)

Lines of the logs:

::

   spare_report: distance         ok   largest 117.4 um from engines[1].u_engine._090747_ (sg13g2_inv_1) at (1496.9, 500.9), limit 150 um
   density: Metal5     global  50.2% (35 to 60), 21 windows  26.8% at (1200, 400) to  60.6% at (0, 0) (25 to 75)  PASS
   check_floorplan: utilization                ok   62.25% (1.861 mm2 of cells, 2.989 mm2 free), 61.5% to 62.5% wanted
   check_floorplan: pin order                  ok   184 pins on 3 edges against lp/pin_order.txt, each edge in the listed order
   bist: cycle 6180, BIST_STATUS 00000002 after 23 polls, 5511 cycles after the request
   bist-faults: PASS, the clean run passed and the march caught each fault on its own macro
   SCAN PASS: 16 chains shifted 745 cycles
   RESET_X PASS: no control output unknown in 400 cycles
   equiv-layout: eqcheck exit 0 after 51 s
   check_views: PASS within a tolerance of 1 nm
   port_timing: slow 572 figures within 0.010 ns: PASS

Release run
-----------

``signoff run signoff/katsura_siso_lp.toml --release -j 8`` on r6's filled
GDS, commit edc5cd8, alone on the machine, 68 minutes
(``build/signoff/katsura_siso_lp-release1``):

::

   PASS  rtl          7 of 7 items passed, 3354 s
   PASS  ir           2 of 2 items passed, 2753 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` item compares 24 figures with release 2.0's rows of
``runs/signoff.csv`` and finds them all within 2%. Among its notes this
stands open, as in release 1.0: 147 of 26,583 compare points of the rtl
check rest on 20,000 random cycles (the acquisition correlators'
``out_products``), which the equivalence proof of the netlists covers.

Rebuild from committed files
----------------------------

CI on a clean clone of commit ad7d94a with an empty HOME and an empty
build folder passed 36 of 36 steps in 1,497 s (25 minutes, beside the
sign-off of record). Its release 2.0 flow, rebuilt from synthesis, gave a
routed database (``eco.odb``) equal byte for byte to r6's, and equal
floorplan, placed and routed DEF files. CI on a clean clone of commit
9ebfaa6 with an empty HOME, alone on the machine, passed 36 of 36 in 986 s
(16 minutes 26 seconds). CI on a clean clone of commit 25950c3 (the
record of make signoff below) with an empty HOME, alone on the machine,
passed 36 of 36 in 538 s.

make signoff from an empty build folder
---------------------------------------

``make signoff SIGNOFF_JOBS=6`` ran on a clean clone of commit fd96352
(``/var/cache/katsura_siso/release20``, its ``build/`` a link to an empty
folder, HOME an empty folder), alone on the machine, from 21:26:58 on
2026-12-23 to 00:27:26 on 2026-12-24, in 180 minutes 28 seconds, and ended
with exit status 0. One sign-off ran at a time. It rebuilt release 1.0
from synthesis to the filled GDS and its hand-off views, signed it off and
ran its own checks; then patched the ECO's sources and netlist, ran the
ECO stage on the rebuilt release 1.0 database, and signed off and checked
release 1.1; then synthesized and laid out release 2.0 from its RTL to the
filled GDS and its hand-off views, and signed it off and checked it. The
lock item reads N/A in all three runs, because a clean clone has no locked
copy beside it to compare. Everything else ran:

::

   SIGNOFF PASS katsura_siso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS katsura_siso_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s

The longest sign-off item took 3,268 s (release 1.0, mutants), 2,672 s
(release 1.1) and 2,336 s (release 2.0). Each ``record`` item finds every
figure within 2% of ``runs/signoff.csv``; the main ones, read from each
run's ``report.json``:

==========================  =============  ===========  ===========
Figure                      Release 1.0    Release 1.1  Release 2.0
==========================  =============  ===========  ===========
setup slack (ns)            +0.2081        +0.2103      +0.2034
hold slack (ns)             +0.0867        +0.0862      +0.0953
power (mW)                  236.14         236.79       202.37
IR drop (%)                 0.661          0.663        0.536
clock skew (ns)             0.161          0.326        0.244
==========================  =============  ===========  ===========

The own checks passed on all three final layouts. On release 2.0: density
(0 misses, lowest window Metal5 26.8%) and the unfilled GDS refused;
spares (124 groups, 0.96%, farthest cell 117.4 um) and the three failing
cases of the spare report; the clock report (insertion delay and skew
2.440 and 0.306 ns slow, 1.060 and 0.106 ns fast, no unbuffered gated net
of ten sinks or fewer); utilization 62.25% with 16 chains and the 184 pins
in release 1.0's order; scan shift (745 cycles); BIST (done 5,511 cycles
after the request, in_ready low 5,127 cycles); the four-state reset;
equivalence of the final netlist (EQUIVALENT, 29 s); and the hand-off
views with ``check-views`` (1 nm) and ``check-port-timing`` (572 figures
a corner within 0.010 ns, largest 0.0027 ns). Release 1.0 and 1.1
passed the same checks as in the make signoff run of release 1.1 above,
with the same scan shift (977 and 983 cycles), clock report (0.205 and
0.095 ns of skew on release 1.0), utilization (62.39%) and BIST figures,
and equivalence in 35 s and 33 s. No step failed, so nothing was rerun.

This make signoff ran the three memory-fault BIST runs (``bist-faults``)
on release 1.1 only. From commit b4ad422 it runs them on every final
layout; they were then run with ``make bist-faults`` on the same clone's
final databases of release 1.0 and release 2.0, and passed on both (each
fault caught on its own macro, 10 s each).

An earlier attempt on a clean clone of commit fa05551, started at 16:41
on 2026-12-23, was killed by the kernel for memory at 17:41 during
release 1.0's sign-off (12.5 GB resident), with the release 2.0 run of
record beside it: two whole sign-offs with 6 jobs each do not fit in this
machine's 47 GB together. A clone of commit 36178a9 was stopped by hand
after 45 minutes, when its layout of release 2.0 (run r5) was replaced.

Release 3.0
===========

Release 3.0 is layout run r2 of ``runs/single_port.rst``, built from the
RTL of commit 1c6bc8b and the settings of commit 4e52d72 with ``make
CONFIG=katsura_siso_sp gds handoff``, and signed off by the run of record
``build/signoff/katsura_siso_sp-record1`` (``signoff run
signoff/katsura_siso_sp.toml --record -j 8``, commit 67d4155's settings).
Every figure below is measured on the final database
(``build/katsura_siso_sp/final/katsura_siso.odb``), the filled GDS and the
netlist written from it, each with ``make CONFIG=katsura_siso_sp`` in the
working checkout.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Figure
     - Source
   * - spare-cell spacing
     - 153 groups of 8 cells and their ties, the largest distance from a
       standard cell to a group 115.6 um (limit 150 um), groups 1.15% of
       cell area; the three failing cases caught
     - ``make spare-gds``, ``make spare-gds-fails`` on the final GDS
   * - density of every layer
     - every layer within its global and window limits, lowest window
       Metal3 33.0%; the unfilled GDS refused
     - ``make density``, ``make density-fails`` on the final GDS
   * - utilization and chains
     - 62.11% (1.905 mm2 of cells in 3.067 mm2), bands 64.7% and 64.3%,
       16 chains of 530 and 531 flops, 184 pins in release 1.0's order, the
       store rows and their orientation
     - ``make check-layout`` on the final DEF
   * - static IR drop at the workload's power (178.82 mW)
     - 0.483% (5.80 mV), against 1.6%
     - sign-off ``ir`` of the run of record
   * - memory BIST through the test access port at 128 MHz, and four
       memory faults
     - BIST_STATUS done (00000002) 5,511 cycles after the request, no fail,
       on all 10 macros, ``in_ready`` low for 5,127 cycles; each fault
       caught on its own macro, among them a stuck read data bit in a macro
       of each store pair
     - ``make bist-sim``, ``make bist-faults`` on the final netlist
   * - scan shift through all 16 chains
     - 16 chains of 530 and 531 flops shifted 787 cycles with every bit
       unchanged
     - ``make scan-sim`` on the final netlist
   * - four-state reset check
     - no control output unknown in 400 cycles
     - ``make reset-x-layout`` on the final netlist
   * - equivalence
     - the final netlist EQUIVALENT to the RTL in 27 s
     - ``make equiv-layout`` on the final netlist
   * - hand-off views
     - LEF against the GDS and the pin order within 1 nm; 572 port timing
       figures a corner within 0.010 ns (largest 0.0023 ns, slow
       clock-to-output of ``out_index[21]``)
     - ``make handoff`` (``check-views``, ``check-port-timing``)

Lines of the logs:

::

   spare_report: distance         ok   largest 115.6 um from engines[0].u_engine._064263_ (sg13g2_or2_1) at (1011.6, 791.9), limit 150 um
   density: Metal3     global  37.1% (35 to 60), 21 windows  33.0% at (1600, 400) to  42.3% at (0, 629) (25 to 75)  PASS
   check_floorplan: utilization                ok   62.11% (1.905 mm2 of cells, 3.067 mm2 free), 61.5% to 62.5% wanted
   check_floorplan: orientation store macros   ok   10 macros, 0 with pins away from their engine's band
   bist: cycle 6180, BIST_STATUS 00000002 after 23 polls, 5511 cycles after the request
   bist-faults: PASS, the clean run passed and the march caught each fault on its own macro
   SCAN PASS: 16 chains shifted 787 cycles
   RESET_X PASS: no control output unknown in 400 cycles
   equiv-layout: eqcheck exit 0 after 27 s
   check_views: PASS within a tolerance of 1 nm
   port_timing: fast 572 figures within 0.010 ns: PASS

Release run
-----------

``signoff run signoff/katsura_siso_sp.toml --release -j 8`` on r2's filled
GDS, commit 2416274's settings, alone on the machine, 36 minutes
(``build/signoff/katsura_siso_sp-release1``):

::

   PASS  rtl          7 of 7 items passed, 2015 s
   PASS  mutants      2 of 2 items passed, 2120 s
   PASS  ir           2 of 2 items passed, 2131 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` item compares 24 figures with release 3.0's rows of
``runs/signoff.csv`` and finds them all within 2%. Among its notes this
stands open, as in releases 1.0 and 2.0: 149 of 28,359 compare points of
the rtl check rest on 20,000 random cycles (the acquisition correlators'
``out_products``), which the equivalence proof of the netlists covers.

Rebuild from committed files
----------------------------

CI on a clean clone of commit 2416274 with an empty HOME and an empty build
folder, alone on the machine, passed 41 of 41 steps in 700 s (11 minutes
40 seconds). It checks the lock, design and bench of all four
configurations, with coverage and mutants for release 3.0, and builds
release 3.0 alone from synthesis through detailed routing and the ECO stage
with its gates; the released configurations are frozen, and ``make
signoff`` rebuilds them. CI on a clean clone of commit 515b37c (this
record with the make signoff result below), with an empty HOME and alone
on the machine, passed 41 of 41 steps in 694 s.

make signoff from an empty build folder
---------------------------------------

``make signoff SIGNOFF_JOBS=8`` ran on a clean clone of commit b896b78
(``/var/cache/katsura_siso/release30``, its ``build/`` a link to an empty
folder, HOME an empty folder), alone on the machine, from 07:34:36 to
10:49:21 on 2026-12-24 (194 minutes 45 seconds), and exited 0. It rebuilt
releases 1.0, 1.1, 2.0 and 3.0 from synthesis (1.1 by its ECO on release
1.0's final layout), signed them off one after another and ran every own
check of each final layout:

::

   SIGNOFF PASS katsura_siso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS katsura_siso_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_sp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s

The sign-off figures of that run equal each release's record:

==========  ==========  =========  ========  ========
Release     setup (ns)  hold (ns)  power mW  IR drop
==========  ==========  =========  ========  ========
1.0         +0.2081     +0.0867    236.14    0.661%
1.1         +0.2103     +0.0862    236.79    0.663%
2.0         +0.2034     +0.0953    202.37    0.536%
3.0         +0.2934     +0.0829    178.82    0.483%
==========  ==========  =========  ========  ========

Release 3.0's own checks passed on the rebuilt layout: density (lowest
window Metal3 33.0%) and density-fails, spare-gds and its three failing
cases, the clock report, check-layout, scan shift through 16 chains of 530
to 531 flops (787 cycles), BIST (5,511 cycles after the request) with its
four faults each caught on its own macro, the four-state reset check (400
cycles), the final netlist proved equivalent to the RTL (29 s), and the
hand-off views (check-views at 1 nm, check-port-timing 572 figures a
corner within 0.010 ns, largest 0.0023 ns). Lock reads N/A, since a clean
clone has no locked copy to compare against. The sign-off logs stay in the
clone's ``build/signoff/`` folders and the make log in
``/var/cache/katsura_siso/release30.log`` on the machine; neither is
committed.

An earlier run on a clean clone of b30507a (04:39 to about 07:25 on the
same day) was stopped before release 3.0, after the same results for
releases 1.0, 1.1 and 2.0.


Release 4.0
===========

Release 4.0 is layout run r1 of ``runs/speed_grade.rst``, built from the
RTL of commit e50bdd2 with ``make CONFIG=katsura_siso_hs gds handoff``
(settings of commit bbf2c93 for the views), and signed off by the run of
record ``build/signoff/katsura_siso_hs-record1`` (``signoff run
signoff/katsura_siso_hs.toml --record -j 8``). Every figure below is
measured on the final database (``build/katsura_siso_hs/final/katsura_siso.odb``),
the filled GDS and the netlist written from it, each with ``make
CONFIG=katsura_siso_hs`` in the working checkout, on 2026-12-24.

Exit criteria
-------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Figure
     - Source
   * - spare-cell spacing
     - 162 groups of 8 cells and their ties, the largest distance from a
       standard cell to a group 114.5 um (limit 150 um), groups 1.11% of
       cell area; the failing cases caught
     - ``make spare-gds``, ``make spare-gds-fails`` on the final GDS
   * - density of every layer
     - every layer within its global and window limits, lowest window
       Metal3 32.4%; the unfilled GDS refused (87 misses)
     - ``make density``, ``make density-fails`` on the final GDS
   * - utilization and chains
     - 62.35% (2.099 mm2 of cells in 3.366 mm2), bands 64.5% and 64.5%,
       16 chains of 532 and 533 flops, 184 pins in release 1.0's order,
       the store rows and their orientation, die 4.387 mm2 within 4.4
     - ``make check-layout`` on the final DEF
   * - static IR drop at the workload's power (217.06 mW)
     - VDD 0.594% (7.12 mV), VSS 0.573% (6.88 mV), against 1.6%
     - sign-off ``ir``
   * - memory BIST through the test access port at 150 MHz, and four
       memory faults
     - BIST_STATUS done (00000002) 5,623 cycles after the request with
       clk at 6.667 ns and ``jtag_tck`` at 50 ns, no fail, on all 10
       macros, ``in_ready`` low for 5,127 cycles; each fault caught on its
       own macro, among them a stuck read data bit in a macro of each store
       pair
     - ``make bist-sim``, ``make bist-faults`` on the final netlist
   * - scan shift through all 16 chains
     - 16 chains of 532 and 533 flops shifted 789 cycles with every bit
       unchanged
     - ``make scan-sim`` on the final netlist
   * - four-state reset check
     - no control output unknown in 400 cycles
     - ``make reset-x-layout`` on the final netlist
   * - equivalence
     - the synthesized and final netlists EQUIVALENT to the RTL, 34 s each
     - ``make equiv``, ``make equiv-layout`` on the final netlist
   * - routed layout gates
     - every mode at both corners: setup +0.0479 ns (func, slow), hold
       +0.0848 ns (fast); 0 router DRC violations
     - ``make check-route`` on the ECO database
   * - store statistics and the march check
     - 0 of 129,600 writes waited in each engine's workload run; the march
       check rejects a march that stops after its first element, on
       release 4.0's bench and, bound in, on release 3.0's
     - ``make store-stats``, ``make march-check-fails``, ``make
       march-check-sp``
   * - hand-off views
     - LEF against the GDS and the pin order within 1 nm; 572 port timing
       figures a corner within 0.010 ns (largest 0.0031 ns, slow
       clock-to-output of ``out_index[6]``); SDC with ``clk`` at 6.667 ns
     - ``make handoff`` (``check-views``, ``check-port-timing``)

Lines of the logs:

::

   spare_report: distance         ok   largest 114.5 um from rebuffer104716 (sg13g2_inv_2) at (2463.8, 338.3), limit 150 um
   density: Metal3     global  37.5% (35 to 60), 21 windows  32.4% at (1600, 400) to  43.4% at (0, 0) (25 to 75)  PASS
   check_floorplan: utilization                ok   62.35% (2.099 mm2 of cells, 3.366 mm2 free), 61.5% to 62.5% wanted
   check_floorplan: die area                   ok   4.387 mm2, slot 4.4 mm2
   bist: clk period 6.6670 ns
   bist: cycle 6407, BIST_STATUS 00000002 after 20 polls, 5623 cycles after the request
   bist-faults: PASS, the clean run passed and the march caught each fault on its own macro
   SCAN PASS: 16 chains shifted 789 cycles
   RESET_X PASS: no control output unknown in 400 cycles
   equiv-layout: eqcheck exit 0 after 34 s
   check_route: slack       setup/func/slow                        0.0479 ns, TNS 0.000 ns, 0 endpoints negative ok
   check_views: PASS within a tolerance of 1 nm
   port_timing: slow 572 figures within 0.010 ns: PASS

Release run
-----------

``signoff run signoff/katsura_siso_hs.toml --release -j 8`` on r1's filled
GDS, commit 938ea1f's settings, alone on the machine, from 17:16 to 18:02
on 2026-12-24 (``build/signoff/katsura_siso_hs-release1``):

::

   PASS  lvs          10 of 10 items passed, 1766 s
   PASS  rtl          7 of 7 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 2079 s
   PASS  mutants      2 of 2 items passed, 2146 s
   PASS  drc          3 of 3 items passed, 2746 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_hs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ``record`` item compares 24 figures with release 4.0's rows of
``runs/signoff.csv``, written by the run of record, and finds them all
within 2%. Among its notes these stand open, as in release 3.0: 146 of
28,449 compare points of the rtl check rest on 20,000 random cycles (the
acquisition correlators' ``out_products``), which the equivalence proof of
the netlists covers, and the mutants check's two survivors in control
logic (the README, Release 4.0).

Rebuild from committed files
----------------------------

CI on a clean clone of commit 938ea1f with an empty HOME and an empty
build folder, alone on the machine, passed 45 of 45 steps in about 13.5
minutes (18:03:31 to 18:17:01 on 2026-12-24). It checks the lock, design
and bench of all five configurations, with coverage for all but release
1.1 and mutants for releases 1.0 and 4.0, runs the march check's failing case and its run
on release 3.0's bench, and builds release 4.0 alone from synthesis
through detailed routing and the ECO stage with its gates (floorplan and
scan, early sign-off, scan shift, four-state reset, equivalence of the
placed and routed netlists, routed layout gates, clock report, layout
figures, BIST with its faults, timing classes); the released
configurations are frozen, and ``make signoff`` rebuilds them.

make signoff-hs from an empty build folder
------------------------------------------

``make CONFIG=katsura_siso_hs signoff-hs SIGNOFF_JOBS=8`` ran on a clean
clone of commit 043eef3 (``/var/cache/katsura_siso/release40``, an empty
build folder, HOME an empty folder), alone on the machine, from 18:24:14 to
19:21:44 on 2026-12-24 (57 minutes 30 seconds), and exited 0. It rebuilt
release 4.0 from synthesis, whose final DEF equals r1's byte for byte,
signed it off and ran every own check of the final layout:

::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_hs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   density: PASS, 0 misses
   spare_report: PASS in 14 s
   clock_report: slow clk skew            0.239 ns, limit 0.600 ns ok
   check_floorplan: PASS
   SCAN PASS: 16 chains shifted 789 cycles
   bist: cycle 6407, BIST_STATUS 00000002 after 20 polls, 5623 cycles after the request
   bist-faults: PASS, the clean run passed and the march caught each fault on its own macro
   RESET_X PASS: no control output unknown in 400 cycles
   equiv-layout: eqcheck exit 0 after 33 s
   check_views: PASS within a tolerance of 1 nm
   march-check-fails: PASS, the check caught a march that stopped after its first element
   march-check-sp: PASS, release 3.0's march passes the check and the march that stops early fails it

Lock reads N/A, since a clean clone has no locked copy to compare against.
The failing cases of density and spares, the port timing of the views (572
figures a corner within 0.010 ns) and the store statistics (0 writes
waiting in the workload run) passed too.

make signoff from an empty build folder
---------------------------------------

``make signoff SIGNOFF_JOBS=8`` ran on a clean clone of commit 5f5cad4
(``/var/cache/katsura_siso/release50``, an empty build folder, HOME an empty
folder) from 00:27:46 on 2026-12-25. It rebuilt releases 1.0, 1.1 and 2.0
from synthesis (1.1 by its ECO on release 1.0's final layout), signed them
off one after another and ran every own check of each final layout, all
passing:

::

   SIGNOFF PASS katsura_siso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS katsura_siso_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS katsura_siso_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       24 of 24 items passed, 0 s

==========  ==========  =========  ========  ========
Release     setup (ns)  hold (ns)  power mW  IR drop
==========  ==========  =========  ========  ========
1.0         +0.2081     +0.0867    236.14    0.661%
1.1         +0.2103     +0.0862    236.79    0.663%
2.0         +0.2034     +0.0953    202.37    0.536%
==========  ==========  =========  ========  ========

Release 2.0's own checks on its final layout:

::

   density: PASS, 0 misses
   spare_report: PASS in 25 s
   clock_report: gated nets with ten sinks or fewer unbuffered: 0 PASS
   check_floorplan: PASS
   SCAN PASS: 16 chains shifted 745 cycles
   bist-faults: PASS, the clean run passed and the march caught each fault on its own macro
   RESET_X PASS: no control output unknown in 400 cycles
   equiv-layout: eqcheck exit 0 after 65 s

with the failing cases of density and spares passing too. The figures equal
each release's record. The run was stopped at 05:30:31, after release 2.0's
own checks and before release 3.0, because on this machine a sign-off takes
about 85 minutes (release 1.0's began at 00:47 and passed at 02:11; its IR
check alone took 3,979 s), so the five releases need about seven and a half
hours, more than a session gives. CI on a clean clone of 00799ab ran beside
it (04:09 to 04:39) and passed 45 of 45 steps. Release 3.0 was last rebuilt
and signed off so by ``make signoff`` at b896b78 (under Release 3.0) and
release 4.0 by ``make signoff-hs`` at 043eef3 (above). Their sources and
settings are unchanged since; the shared make files changed after b896b78
only in what a configuration selects (mode constraint prefixes, the port
file, the BIST fault list, the BIST bench's clk period), and releases 1.0 to
2.0 passed through them here. Their final DEFs, rebuilt on 2026-12-25, pass
the layout check (Synchronizer flops at chain ends, below).



Synchronizer flops at chain ends
================================

The floorplan and scan check (``scripts/check_floorplan.py``, scan part)
reports a chain whose last flop is a synchronizer stage, because in
functional mode that flop drives ``scan_out`` with a value that may be
metastable. It matches the chain's last flop against each pattern of
``SYNC_FLOPS`` (``*_sync.stage* *_reset.stage*`` in ``flow/config.mk``), as
the placement's stitching does when it keeps such flops off the chain ends.

Failing case
------------

``make check-layout-fails`` holds the check to ``layout_sync_end.def``
(written by ``tests/cases/make_bad_layouts.py``): 16 balanced chains of 10
flops, the last flop of chain 0 named ``u_reset_sync.stage[0]``. With the
check as it stood before commit 5f5cad4, which matched the whole value as
one pattern, the case passed, so the target failed (2026-12-25, work tree):

::

   check_floorplan: scan chains                ok   16 chains of 10 to 10 flops (0.00% apart), 0 of 160 flops on no chain, 0 links inverted
   check_floorplan: PASS
   check-layout-fails: FAIL, the check passed a chain that ends on a synchronizer flop

With the check of commit 5f5cad4 it fails as it should, and the target
passes:

::

   check_floorplan: scan chains                FAIL 16 chains of 10 to 10 flops (0.00% apart), 0 of 160 flops on no chain, 0 links inverted; chain 0 ends on synchronizer flop u_reset_sync.stage[0]
   check_floorplan: FAIL, 1 checks missed
   check-layout-fails: PASS, the chain that ends on a synchronizer flop was caught

A copy of the case with ``u_por_reset.stage[1]`` at the end of chain 0 fails
the same way, on the second pattern.

Final layouts
-------------

The check of commit 5f5cad4 (``make check-layout`` on the final DEF, with
the placed DEF's engine bands) ran on the final layout of every release on
2026-12-25. Releases 1.0 and 1.1 (the ECO's final layout) were rebuilt and
checked by ``make signoff`` on a clean clone of 5f5cad4
(``/var/cache/katsura_siso/release50``); releases 2.0, 3.0 and 4.0 were
rebuilt by ``make CONFIG=... final`` in the work tree at commit 5e09fe3,
whose flow sources are those of 5f5cad4, and release 2.0's final DEF equals
the clean clone's byte for byte. Every layout passes, and in each the two
patterns match the 14 flops of the seven synchronizers (``u_reset_sync``,
``u_request_sync``, ``u_done_ack_sync``, and ``u_tap``'s
``u_handshake_reset``, ``u_handshake_active_sync``, ``u_ack_sync`` and
``u_done_sync``, two stages each), none of which ends a chain:

=========  ================================================  ==================
Release    scan chains line of the check                     final DEF sha256
=========  ================================================  ==================
1.0        ok, 16 chains of 720 to 721 flops (0.14% apart)    d91f5640c208...
1.1        ok, 16 chains of 720 to 727 flops (0.96% apart)    cffd212d59a4...
2.0        ok, 16 chains of 488 to 489 flops (0.20% apart)    d0239489f1db...
3.0        ok, 16 chains of 530 to 531 flops (0.19% apart)    5f15892cdca3...
4.0        ok, 16 chains of 532 to 533 flops (0.19% apart)    0eabff5ea68e...
=========  ================================================  ==================

Each line ends "0 of N flops on no chain, 0 links inverted", and each run
ends ``check_floorplan: PASS``. No delivered layout needs a new stitching.
The count of matching flops was read from each final DEF with the check's
own DEF reader, by a one-off command that is not in the tree.
