Closure at the specification's outline
======================================

The block was taken from the first signed-off layout (3,200 x 1,600 um,
58.6% utilization, +0.031 ns of setup slack at sign-off) to the outline of
the specification's locked limits, a die of at most 4,930,000 um2. The final
layout is 3,140 x 1,570 um. Every run below is a full ``make final`` on 8
threads from the same netlist (137,203 cells), judged at placement and
global route before detailed routing. Runs n1 to n6 were made on an earlier
machine, whose build folders are gone. Run f1 is the rebuild of the chosen
configuration (n5) from commit bbdb683 on this machine, and its figures
equal n5's to the picosecond. Runs n1 to n3 used a die of 3,136 x 1,568 um.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First sign-off (commit 78d7b5a)
     - Final (run f1, commit bbdb683)
   * - die
     - 3,200 x 1,600 um, 5.120 mm2
     - 3,140 x 1,570 um, 4.930 mm2
   * - utilization, bands
     - 58.6%, 61.4% and 60.1%
     - 62.39%, 64.3% and 63.3%
   * - setup, slow corner, flow / sign-off
     - +0.30 / +0.031 ns
     - +0.207 / +0.208 ns
   * - hold, fast corner, flow / sign-off
     - +0.08 / +0.059 ns
     - +0.087 / +0.087 ns
   * - clk insertion and skew, slow (own report over every sink)
     - 2.26 ns, 0.38 ns
     - 2.427 ns, 0.205 ns
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - fill
     - own tiles on every metal
     - kit filler on Metal1 and TopMetal2, own tiles on Metal2 to Metal5
   * - lowest density window
     - Metal2 29.2%
     - Metal5 26.8%
   * - IR drop, worse rail
     - 0.65%
     - 0.661% (VSS, 7.94 mV)
   * - power at the workload
     - 241 mW
     - 236.1 mW

Outline and floorplan
---------------------

The west column was 160 um wide and mostly empty. It is now derived from the
top level's synthesized area (86,959 um2, grown by 1.3 and placed at 60%
over the core height), 121.5 um plus the 10 um halo. The metric-store rows
run from the column to the east side with their three gaps shared out
evenly, 81.60 um at the final die. The TopMetal1 pitch gives each tap's fifth
of the core 13 straps (47.98 um), and the spare grid is 19 x 10. The
specification's Floorplan section derives the die and the rounding.

Flow against sign-off
---------------------

Run n1 was the first at the new die, with the wire estimates scaled by
corner and the routed layout extracted by the router's own extractor. Its
flow read +0.052 ns after the ECO, while sign-off read +0.1425 ns, and the
clock net read 0.01887 pF in the router against 0.01548 pF in sign-off's
extraction. The flow now writes the routed design as DEF and extracts it as
sign-off does, scaling capacitance by 1.12 and 0.88 for the two corners.
From n2 on, the flow's last slack equals sign-off's within 15 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup, slow
     - Sign-off setup, slow
     - Flow hold, fast
     - Sign-off hold, fast
   * - n1
     - +0.052
     - +0.1425
     - not read
     - +0.0594
   * - n2
     - +0.168
     - +0.16908
     - +0.094
     - +0.0792
   * - n3
     - +0.153
     - +0.15342
     - +0.097
     - +0.0964
   * - f1
     - +0.207
     - +0.20809
     - +0.087
     - +0.086729

Sign-off figures of n1 to n3 come from runs with ``--only slack,electrical``;
those of f1 from the whole run of record (``build/signoff/katsura_siso-record1``).

Every corner of f1
~~~~~~~~~~~~~~~~~~

The table above holds the binding figure of each check. At every corner and
in the functional mode, the flow's last figures of the f1 layout are those of
the routed layout gates (``make check-route``, one session a mode and corner,
on ``eco.odb`` of ``make signoff`` from commit a7bf775 on a new machine, whose
ECO stage ends at f1's figures), and sign-off's those of the whole run
``build/signoff/katsura_siso-s4`` that the same command made on that layout:

.. list-table::
   :header-rows: 1

   * - Check, corner
     - Flow (routed gates)
     - Sign-off (s4)
     - Difference
   * - setup, slow
     - +0.2070
     - +0.2081
     - 1 ps
   * - hold, slow
     - +0.2565
     - +0.2559
     - 1 ps
   * - setup, fast
     - +3.1428
     - +3.2060
     - 63 ps
   * - hold, fast
     - +0.0868
     - +0.0867
     - 0 ps

Setup at the fast corner misses the 25 ps: its worst path is an output port
(``out_llr[7]``, 3.9 ns of budget), and the two timers time a port
differently against the reference register that the port budgets count from.
Sign-off takes the register's late clock arrival with no reconvergence credit
(1.0355 ns at ``queue_tail[2]`` of engine 0); the router's timer takes its
early arrival with 0.04 ns of credit (0.94 ns at ``out_gamma[393]`` of engine
1). The same output reads +2.17 ns in the flow and +2.318 ns in sign-off at
the slow corner, where it does not bind. On this output the flow is the
pessimistic one at both corners; the other ports were not compared one by
one. The gates used to resolve the port budgets before reading the
wires, on unextracted clock arrivals; they now read the wires first, as
sign-off does (fast setup +3.1438 before, +3.1428 after). The ECO stage
itself still resolves them before its extraction, with both corners loaded,
and reads +3.144 ns at the fast corner; changing that would rebuild the
signed-off layout, and is left open (README, Open items).

Worst path and skew
-------------------

In n1 the worst path ran from the metric store's read register
(``read_data[17]``, engine 0, macro 1) into ``u_combine.stage1_best[6][2][9]``.
The tree clocked the launching register at 2.74 ns and the capturing one at
2.335 ns, 0.39 ns of adverse skew, and the read register's fanout took
another 0.6 ns of buffering. The skew bound of 0.3 ns allowed this, so the
bound was set to 0.15 ns (run n3). The path then gained 0.2 ns, and the
routed skew fell from 0.358 to 0.246 ns. In f1 the worst setup path at
sign-off is the macro's own read (``macros[3]`` of engine 1, ``B_DOUT[0]`` to
its read register, +0.208 ns), which no placement can shorten further.

Area and repair
---------------

Setup repair after placement resized 33,000 cells for slack and area alike,
24,000 of them upward, and n1 routed at 63.08% against the target. Repair
after placement is now restricted to the cells of failing paths (run n2),
which routed at 62.30%. The same restriction at placement (run n4) left
-2.57 ns at placement and was dropped. n3 routed at 62.53%, just over the
check's 62.5%, and the die of n5 (3,140 x 1,570 um, 0.3% larger) brought it
to 62.39%.

Slew and capacitance
--------------------

Sign-off's electrical check failed in n1 on 8 clock-gate test-enable pins
(2.686 ns against 2.507 ns), and in n2 on one net of 303.7 fF against 300 fF.
The ECO stage now repairs slew and capacitance with 10% of each limit in
hand. In f1 the worst capacitance is 263.4 fF (``load_slew91872``) and no pin
is over a limit at any corner.

Runs that were rejected
-----------------------

n4 (setup repair restricted at placement) is above. n6 added power recovery
at routing, which left the route at -0.243 ns and the ECO at +0.067 ns, and
was dropped for n5.

Congestion, antennas and DRC
----------------------------

Global routing of f1 ends with 99 gcell edges over the adjusted capacity by
one track each, all with free physical tracks:

::

   [INFO GRT-9010] 99 gcell edges exceed the adjusted capacity by 99 tracks; all have free tracks.

Detailed routing ends with 0 violations, and the ECO reroute with 0. Global
routing found 40 antenna violations and inserted 2 diodes, and the checks
after detailed routing and after the ECO find 0 net and 0 pin violations.

What was not done
-----------------

The kit's extra DRC rules ran once on the final GDS with 0 markers
(``runs/drc_extra_rules.rst``).
The f1 figures were not rerun with other seeds or thread counts.
