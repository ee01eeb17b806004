First full sign-off
===================

The first full sign-off ran on the final GDS with fill, on 8 cores, in 38
minutes and under 31 GB:

::

   signoff run signoff/katsura_siso.toml -j 8 --out build/signoff/katsura_siso-full

Its verdict was ``SIGNOFF FAIL``. Of the 34 checks, 27 passed, 3 failed
(``structure``, ``rtl`` and ``record``) and 4 had nothing to judge. Timing
passed in every mode (func, shift and capture) at all three corners on the
extracted wires, and so did DRC with the density rules, LVS, antennas,
routing, the grid, static IR drop, power, gate simulation, mutants and
coverage.

::

   FAIL  structure    5 of 6 items passed, 116 s
           fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[10], ...
   FAIL  rtl          5 of 6 items passed, 1716 s
           fail registers: 28 of 11577 registers' next states differ from the RTL: engines[0].u_engine.u_combine.out_llr[0], ...
   PASS  drc          3 of 3 items passed, 2101 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for katsura_siso: run once with --record, and commit it
   SIGNOFF FAIL katsura_siso (not signed off): 27 passed; failed: rtl, structure, record

GDS and fill
------------

``make gds`` writes the final database from the routed one with its supplies
connected once more (``flow/final.tcl``), streams its DEF with the kit's cell
and SRAM layouts (``flow/stream.py``), and then adds fill in the top cell
(``flow/fill.py``). Pins are drawn on datatype 0 and 2 of their metal, with
their names on datatype 25. Fill goes on Metal2 to Metal5 and TopMetal2,
where the drawn metal alone is under the kit's 35% (25% on TopMetal2)
minimum. The free area of each layer, 0.6 um (4.9 um on TopMetal2) from
drawn metal, is cut into 5 um tiles (10 um) with gaps of 0.5 um (3 um),
and what is narrower than 1 um (5 um) is dropped. A first fill of boxes in
the kit's sizes only reached 28% on Metal2, because the free area between
the cell rows' wires is too narrow for whole boxes.

``make density`` reports every layer of the final GDS against the kit's
global and 800 um window limits:

::

   density: Metal2     global  38.9% (35 to 60), windows  29.2% at (1600, 400) to  44.7% at (0, 0) (25 to 75)  PASS
   density: Metal5     global  51.0% (35 to 60), windows  31.5% at (1600, 400) to  64.7% at (0, 0) (25 to 75)  PASS
   density: TopMetal2  global  53.2% (25 to 70)  PASS
   density: PASS, 0 misses

The same report fails the GDS without fill (``make density-fails``) with 82
misses, the first being ``Metal2 global 17.8% outside 35 to 60%``. The
lowest windows lie over the SRAM rows, where Metal2 to Metal4 are left to
the SRAMs' own drawing.

Fixes
-----

Each spare group had one tie-low cell for 14 pins (5 on the flop, 4 on the
NOR gates, 2 on the inverters and 3 on the mux), against the kit's fanout
limit of 8. The placement now gives each group as many tie cells as
``SPARE_TIE_FANOUT`` allows and deals the pins over them, so every group
has 1 tie-high and 2 tie-low cells. The sign-off run then found no pin over
the limit (worst fanout 8, on a repair buffer).

The 16 failing nets of ``structure`` were left over from synthesis, which
drives each scan output low through a buffer. Scan stitching moved the port
onto the last flop of its chain but left that buffer driving a net of the
port's name, and the netlist that sign-off writes from the layout then
joined both drivers to the port. The placement now removes that buffer and
its net when it moves the port, and the freed tie cell goes with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Largest fanout of a spare tie cell
     - 14
     - 7
   * - Scan outputs with a second driver
     - 16
     - 0
   * - Metal2 density, global and lowest window
     - 17.8%, 10.1%
     - 38.9%, 29.2%
   * - Setup slack, slow corner (flow, sign-off)
     - 0.359 ns, 0.141 ns
     - 0.299 ns, 0.031 ns
   * - Hold slack, fast corner (flow, sign-off)
     - 0.072 ns, 0.060 ns
     - 0.075 ns, 0.059 ns
   * - Static IR drop, worst rail
     - 0.65%
     - 0.65%

Note that the flow extracts both corners with the nominal rules, while
sign-off scales the capacitance by 1.12 at the slow corner and by 0.88 at
the fast one. The flow's setup slack therefore reads 0.22 to 0.27 ns better
than sign-off's. After the rebuild only 31 ps are left, on a metric store
read into the combine unit
(``engines[0].u_engine.u_store.macros[2].u_sram.read_data[24]`` to
``u_combine.stage1_best[4][0][11]``). The flow should extract the slow
corner with the same scaled capacitance.

Pending and unchecked
---------------------

The ``rtl`` check stays open in ``signoff/pending``. Its 28 registers are
the LLR clamp of ``u_combine`` in both engines (``out_llr`` bits 0 to 5 and
12 to 17, ``stage4_saturate[0]`` and ``[2]``), which synthesis rebuilt.
eqcheck proves the synthesized netlist equal to the RTL with registers
unpaired, and gate simulation passes on both netlists, but sign-off compares
register by register. The ``record`` check needs the row that a run with
``--record`` writes into ``runs/signoff.csv``.

The kit's extra DRC rules were not run (``[decks] extra_rules = false``),
because they run on one core and take over an hour on this die. The fill
follows their widths and spacings, but that is unchecked.

Second run
----------

After the fixes the flow was rebuilt from placement to GDS, and the full
sign-off ran again with ``--record`` (``build/signoff/katsura_siso-final``,
37 minutes). Only the ``rtl`` item of ``signoff/pending`` is left open:

::

   PASS  structure    6 of 6 items passed, 87 s
   PASS  slack        57 of 57 items passed, 476 s
   OPEN  rtl          5 of 6 items passed, 1633 s
   PASS  drc          3 of 3 items passed, 1779 s
   PASS  routing      6 of 6 items passed, 2219 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN katsura_siso (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The design is therefore not signed off.

Third run: sign-off passes
--------------------------

The second run ended SIGNOFF OPEN with one pending item: ``rtl`` compared
the final netlist with the RTL register by register and found 28 clamp
registers of the combine (``out_llr`` and ``stage4_saturate`` in both
engines) whose next states differ. Synthesis rebuilds that clamp, and the
equivalence checker proves the synthesized, placed and routed netlists equal
to the RTL with registers unpaired (``make equiv``, ``make equiv-layout``).
Those registers are now listed under ``[[retimed]]`` with that reason, and
the pending row is gone. The third run, on the same layout, passed every
check:

::

   signoff run signoff/katsura_siso.toml --out build/signoff/katsura_siso-final2 --record

   PASS  rtl          7 of 7 items passed, 1178 s
           note: not a full proof: 151 of 37740 compare points rest on 20000 random cycles
   PASS  slack        57 of 57 items passed, 582 s
   PASS  ir           2 of 2 items passed, 1312 s
   PASS  lvs          11 of 11 items passed, 1524 s
   PASS  drc          3 of 3 items passed, 2018 s
   SIGNOFF PASS katsura_siso: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, func
     - +0.031 ns
   * - hold slack, fast corner
     - +0.059 ns
   * - clock latency and skew
     - 1.91 ns and 0.23 ns
   * - power at the workload
     - 241 mW (macros 85 mW)
   * - static drop
     - 0.65% (7.7 mV)
   * - DRC markers, router violations
     - 0 and 0

Not checked: the kit's extra DRC rules (``[decks] extra_rules = false``).
The slow-corner setup margin is thin (31 ps), because the flow extracts
with nominal wires and reads +0.30 ns, while sign-off scales the wire
capacitance by 1.12 at the slow corner.
