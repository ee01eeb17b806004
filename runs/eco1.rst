First ECO: the LLR clamp register
=================================

Release 1.1 makes the magnitude of unopposed LLRs a configuration register
(LLR_CLAMP, address 0x06, reset 31). It is a metal-only change of the
release 1.0 final database: the patched netlist is built from release 1.0's
synthesized netlist, and the layout stage connects spare cells that release
1.0 placed, reroutes the touched nets and refills the metals. No cell is
added, removed or moved.

Netlist patch
-------------

``make eco-netlist`` runs ``eco/patch_netlist.py`` on
``build/katsura_siso/synth/katsura_siso.v``. In that netlist the combine's
clamp is rebuilt by synthesis and its gates carry generated names, so the
script finds what it needs by function. It simulates 512 random patterns
through the cones between registers and matches each wanted function to a
net:

* the configuration write, a zero top half of the address and apply, in the
  cone of the configuration unit's flags and scale register;
* the clear of the written flags, as the net that equals the written[5]
  flag's next state with the flag set and does not change with the flag;
* for each engine and lane, the nets that say entries 1 and 2, and entry 3,
  carry the same label bit as entry 0 (the stage-4 label compares).

The patch is written in the spare groups' cell kinds alone. It adds the
staged clamp, its written flag and the applied clamp (stored as its
complement, so that the flop's reset gives 31) to the configuration unit,
two unopposed flags a lane (stages 4 and 5) to each combine, and after each
combine's LLR register a selection that gives unopposed bits the signed
clamp. The clamp crosses the die from the configuration unit at the west
side to the combines through four inverters a bit.

.. list-table::
   :header-rows: 1

   * - Cell kind
     - Patch cells
     - Inverter pairs of the layout
   * - ``sg13g2_sdfrbpq_1``
     - 23
     -
   * - ``sg13g2_mux2_1``
     - 48
     -
   * - ``sg13g2_nand2_1``
     - 50
     -
   * - ``sg13g2_nor2_1``
     - 60
     -
   * - ``sg13g2_inv_1``
     - 72
     - 12

``make equiv-eco1`` proves the patched netlist equal to the patched RTL
(``build/verify/equiv_eco1``): EQUIVALENT in 32 s, registers free, the ten
macros compared at their pins.

The clamp is static while LLRs flow, because a configuration packet is
applied only when every engine has drained. ``constraints/eco1_clamp.sdc``
therefore times the clamp into the combines over four cycles. The ECO's
testbench checks at the ports that no LLR leaves within four cycles of a
status word. On a scratch copy of the patched RTL that applies a packet
without waiting for the drain, ``test=config`` failed on that check ("status
word 1 cycles after an LLR", bench of ``build/signoff/eco1-settle-fails``);
the copy is not kept.

Layout stage
------------

``make eco1`` first runs ``eco/choose_spares.py`` on the release 1.0 final
DEF. It places the cells on the tightest paths first (the lane selections,
then the stage-4 flags, the decode and the configuration flops), each at the
free spare of its kind nearest the mean of its fixed neighbours, with a
15 um penalty for a group that already gives a cell. Repeaters sit at a
third, two thirds and the end of the way from each clamp flop to the nearer
combine, and halfway on to the other. Each existing signal is taken from
the copy of its repair tree (buffers, or an even number of inverters) whose
nearest pin is closest, among the copies below the kit's fanout limit of
eight.

``flow/eco1.tcl`` then works on ``build/katsura_siso/final/katsura_siso.odb``:
it frees the chosen spares and their tie nets, connects them, moves the
loads of the changed signals, destroys the wires of every touched net,
routes them again with incremental global routing and the detailed router,
and checks that every instance keeps its master, place and orientation.
Global routing adds antenna diodes of its own; the stage takes them out
again, and the detailed router cures antennas with metal bridges alone.

Runs
----

The layout took six tries. Each was judged on the flow's figures and, from
the second on, on sign-off's electrical check.

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Result
     - Fix that followed
   * - e1
     - before aec30a1
     - 168 spares in 84 groups, all selections as MUX2. Setup -8.726 ns at
       the slow corner from the clamp flops: three inverters, the clamp's
       negation and three MUX2 in a row, with slews of 1.3 to 1.8 ns on
       wires of up to 1.2 mm
     - clamp timed over four cycles; half the selections from NAND2 and
       NOR2; lane cells placed first
   * - e2
     - aec30a1
     - 226 spares in 56 groups; flow slack +0.208 ns setup slow, +0.087 ns
       hold fast. Whole sign-off ``build/signoff/katsura_siso_eco1-s1``:
       every check passed (drc, lvs, ir, equiv, rtl, frozen, mutants
       among them) except electrical: scan enable slew 6.05 ns, 384 fF on a
       repeater, 24 loads on one reset buffer and 9 on a clock leaf
     - four repeaters a bit; reset and scan enable from the nearest buffer
       with a load to spare; the new flops clocked in clusters
   * - e3
     - ea39c83
     - clusters clocked through spare inverter pairs from nets above the
       leaves arrived up to 0.6 ns late: clk skew 0.740 ns, hold -0.090 ns
       slow and -0.015 ns fast on the scan data into the new flops
     - each new flop clocked from the nearest net one level above the
       leaves, which arrives one buffer early; an inverter pair delays the
       scan data where a chain leaves the new flops
   * - e4
     - 0e3241a
     - flow slack back to +0.208 ns and +0.087 ns; sign-off electrical
       (``build/signoff/eco1-timing2``): scan enable slew 5.2 ns, 328 fF on a
       repeater, 9 loads on ``u_distributor.beat_data[35]``
     - repair trees' inverter copies counted; nets reached at their nearest
       pin; a net at the fanout limit hands a load to an inverter pair; one
       local inverter for the delivered clamp in each engine
   * - e5
     - 627db53
     - sign-off electrical (``build/signoff/eco1-timing3``): 2.776 ns on the
       apply select of the clamp flops, 305 fF on a clamp inverter of engine 0
     - staging and apply selects from two gates each; a clamp copy for the
       lanes of each engine
   * - e6
     - f6c0ed6
     - see below
     -

Run e6
------

The stage connects 253 patch cells and 6 inverter pairs, 265 spare cells in
66 of the 160 groups, moves 43 pins (37 loads of the changed signals, five
scan links and one load handed to a relief pair) and reroutes 549 nets
(listed in ``runs/eco1_nets.txt``, copied by ``make eco1-record``). The detailed router
ends with 0 violations and the antenna check with none. Every one of the
296,927 instances keeps its master, place and orientation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (f1)
     - ECO, flow
     - ECO, sign-off
   * - worst setup slack, slow corner
     - +0.207 ns
     - +0.209 ns
     - +0.210 ns
   * - worst hold slack, fast corner
     - +0.087 ns
     - +0.086 ns
     - +0.086 ns
   * - patch paths: setup slow, hold slow
     -
     - +0.230 ns, +0.520 ns
     -
   * - patch paths: setup fast, hold fast
     -
     - +5.050 ns, +0.160 ns
     -
   * - clk insertion and skew over every sink, slow
     - 2.427 ns, 0.205 ns
     - 2.436 ns, 0.343 ns
     -
   * - clk insertion and skew over every sink, fast
     - 1.074 ns, 0.095 ns
     - 1.076 ns, 0.134 ns
     -

The sign-off column is the run of record
``build/signoff/katsura_siso_eco1-record1`` (``signoff run
signoff/katsura_siso_eco1.toml --record``, commit 1d6b48d with the ECO
layout of f6c0ed6): SIGNOFF PASS, 30 checks passed. Its worst setup path is
release 1.0's, the read of engine 1's metric-store macro 3, and every mode
keeps positive slack at both corners (shift and capture: setup +1.429 ns
slow, hold +0.086 ns fast). Its ``frozen`` check, against the release 1.0
final DEF, finds 0 changes of base layers, pins, pin order and outline, and
counts 0 cells added, removed, resized or moved and 660 nets rerouted (the
router also moves neighbours of the 549 nets that the stage frees). IR drop
is 0.663% (7.96 mV) at 236.8 mW, against release 1.0's 0.661% at 236.1 mW.

::

   PASS  frozen       4 of 4 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS katsura_siso_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The patch's tightest setup path runs from engine 1's LLR sign register
(``out_llr[17]``) through the lane's sign inverter, a NOR2 selection and a
MUX2 to ``u_output.out_llr[32]``, +0.23 ns at the slow corner. Its tightest
hold path is a scan link between two new configuration flops, +0.16 ns at
the fast corner. The new flops take their clock one buffer above the
leaves, which widens the skew over every sink from 0.205 to 0.343 ns at the
slow corner, within the specification's 0.6 ns.

The layout netlist is proved equal to the patched RTL by ``make
equiv-layout-eco1`` (EQUIVALENT in 87 s), in which the used spare flops take
their registers' names (``eco/rename_spares.py``). The first try without
the names ended INCONCLUSIVE after 1,613 s with 80 compare points
undecided. Against release 1.0's RTL the same netlist is refused
(NOT-EQUIVALENT in 9 s).

Spares used
-----------

``runs/eco1_spares.csv`` lists every spare cell that the ECO uses, with its
kind, group, place, role and the distance to its farthest load (written by
``make eco1-record`` from the stage's choice). The inverter pairs' load
distance is not measured there and reads 0.

What was not checked
--------------------

* The recommended clamp values rest on the reference model alone; no
  decoder was run with them.
* The inverter pairs' load distances are not in the spare table.
