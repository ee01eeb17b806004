Katsura-SISO integration notes
==============================

Katsura-SISO is a hard block, built flat in IHP SG13G2, that you place in
its slot beside the demodulator and across a channel from the LDPC decoder.
It takes the symbol stream on its west edge, gives two lanes of LLRs on its
east edge, has its test ports on the south edge and its supply taps on the
north edge. It runs on one functional clock, ``clk`` at 128 MHz, which it
shares with its neighbours, and on ``jtag_tck`` for its test access port.
The ports and registers are specified in the interface specification
(*Katsura-SISO interface*).

Release 2.0
-----------

Release 2.0 is a new layout of the block with release 1.1's function and
lower power. Its ports, registers, clocks and modes are those of release
1.1, and the register ``LLR_CLAMP`` (address 0x06, reset 31) is part of its
RTL rather than an ECO. Its outline and pin positions differ from release
1.0's, and the sections below give release 1.0's figures unless they name
release 2.0. The hand-off views of release 2.0 are made by ``make
CONFIG=katsura_siso_lp handoff`` in ``build/katsura_siso_lp/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.0 and 1.1
   * - die
     - 2,990 x 1,495 um
     - 3,140 x 1,570 um
   * - core
     - 2,969.76 x 1,470.42 um from (10.08, 11.34) um
     - 3,119.52 x 1,546.02 um from (10.08, 11.34) um
   * - pins
     - the same edges in release 1.0's order; the 39 test pins of the
       south edge at release 1.0's places (20.64 to 131.04 um from the
       west edge), the west and east pins at positions of their own
       (pin order file)
     - pin order file of release 1.0
   * - supply taps
     - five a rail on TopMetal2 at the north edge
     - the same
   * - power at the peak workload (typical corner)
     - 202.37 mW
     - 236.1 mW (1.0), 236.8 mW (1.1)
   * - static drop at that power, VDD / VSS
     - 0.527% / 0.536% (6.44 mV on VSS)
     - 0.622% / 0.661% (1.0), 0.663% (1.1)

The pins keep their edges and groups: ``in_`` pins mid-height on the west
edge, ``clk`` and ``rst_n`` at its south end (``rst_n`` at 47.88 um,
``clk`` at 49.98 um), each lane on the east edge at its own engine, and the
test pins on the south edge west of the last metric store row. Take every
position from release 2.0's own pin order file (``katsura_siso.pins``).

Release 3.0
-----------

Release 3.0 is release 2.0 with each engine's metric store on four
single-port 256x64 macros in two pairs instead of four two-port 512x32
macros. Its ports, registers, clocks, modes and pin order are those of
release 2.0, and its outline is smaller. The hand-off views of release 3.0
are made by ``make CONFIG=katsura_siso_sp handoff`` in
``build/katsura_siso_sp/handoff``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 2.0
   * - die
     - 2,858 x 1,429 um (4.084 mm2)
     - 2,990 x 1,495 um (4.470 mm2)
   * - core
     - 2,837.76 x 1,406.16 um from (10.08, 11.34) um
     - 2,969.76 x 1,470.42 um from (10.08, 11.34) um
   * - macros
     - ten RM_IHPSG13_1P_256x64_c2_bm_bist: in each half of the die a
       store pair row on the die edge at the west end, a store pair row at
       the centre east of the symbol buffer, and the symbol buffer at the
       west end of the centre line
     - two RM_IHPSG13_1P_256x64_c2_bm_bist and eight
       RM_IHPSG13_2P_512x32_c2_bm_bist in rows on the north and south
       edges
   * - pins
     - release 1.0's edges and order; the 39 test pins at release 1.0's
       places, ``rst_n`` at 47.88 um and ``clk`` at 49.98 um on the west
       edge, the other west and east pins at positions of their own (pin
       order file)
     - the same edges and order, positions of its own
   * - supply taps
     - five a rail on TopMetal2 at the north edge
     - the same
   * - power at the peak workload (typical corner)
     - 178.82 mW
     - 202.37 mW
   * - static drop at that power
     - 0.483% (5.80 mV)
     - 0.536% (6.44 mV)
   * - memory BIST
     - ``in_ready`` low for 5,127 cycles (40.1 us) on an idle block;
       ``BIST_STATUS`` reads done from about 5,150 cycles after the request
       through the test access port
     - the same

Take every position from release 3.0's own pin order file
(``katsura_siso.pins`` in its hand-off views).

Release 4.0
-----------

Release 4.0 is release 3.0 clocked at 150 MHz: ``clk`` at 6.667 ns in the
functional mode, in which BIST also runs. Its ports, registers, modes,
macros and pin order are release 3.0's; ``jtag_tck`` stays at 50 ns and
scan shift and capture at 40 ns, and the port budgets stay in nanoseconds
(inputs 2.9 ns and outputs 3.9 ns of external delay, as before), so the
block's own share of a port path shrinks by the 1.146 ns of the period.
The hand-off views of release 4.0 are made by ``make CONFIG=katsura_siso_hs
handoff`` in ``build/katsura_siso_hs/handoff``; their SDC gives ``clk`` at
6.667 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 4.0
     - Release 3.0
   * - clock
     - ``clk`` 150 MHz (6.667 ns)
     - 128 MHz (7.8125 ns)
   * - die
     - 2,962 x 1,481 um (4.387 mm2)
     - 2,858 x 1,429 um (4.084 mm2)
   * - core
     - 2,941.92 x 1,459.08 um from (10.08, 11.34) um
     - 2,837.76 x 1,406.16 um from (10.08, 11.34) um
   * - macros
     - ten RM_IHPSG13_1P_256x64_c2_bm_bist, placed as in release 3.0
     - the same
   * - pins
     - release 1.0's edges and order; the 39 test pins at release 1.0's
       places, ``rst_n`` at 47.88 um and ``clk`` at 49.98 um on the west
       edge, the other west and east pins at positions of their own (pin
       order file)
     - the same edges and order, positions of its own
   * - supply taps
     - five a rail on TopMetal2 at the north edge
     - the same
   * - throughput at the peak workload
     - 149.6 Msym/s an engine, 299.2 Msym/s on two
     - 127.65 and 255.3 Msym/s
   * - latency, free engine
     - 534 cycles (3.56 us)
     - 534 cycles (4.17 us)
   * - power at the peak workload (typical corner)
     - 217.06 mW (0.7255 nJ a symbol)
     - 178.82 mW (0.7004 nJ a symbol)
   * - static drop at that power, VDD / VSS
     - 0.594% (7.12 mV) / 0.573% (6.88 mV)
     - 0.483% (5.80 mV)
   * - memory BIST
     - ``in_ready`` low for 5,127 cycles (34.2 us) on an idle block;
       ``BIST_STATUS`` reads done from about 5,160 cycles (34.4 us) after the
       request through the test access port, with ``jtag_tck`` at 50 ns
     - 5,127 cycles (40.1 us); done from about 5,150 cycles (40.3 us) after
       the request
   * - clock tree at the slow corner
     - insertion delay 2.202 to 2.441 ns, skew 0.239 ns
     - 2.014 to 2.250 ns, skew 0.236 ns

Take every position from release 4.0's own pin order file
(``katsura_siso.pins`` in its hand-off views).

Outline and pins
----------------

The die is 3,140 x 1,570 um, twice as wide as tall, with its origin at the
lower left corner. The 10 um core margin is snapped to whole sites and rows,
so the core starts at (10.08, 11.34) um and measures 3,119.52 x 1,546.02 um.
Engine 0 occupies the north half and engine 1 the south half, each with its
row of metric-store macros along its outer edge. Place the block unrotated,
so that the edges face the neighbours named below.

Every signal pin is a minimum-width pin at the die edge, on Metal3 on the
west and east edges and on Metal2 on the south edge. The pin order file
(``katsura_siso.pins``) lists the pins edge by edge, west to east on the
south and north edges and south to north on the west and east edges, each
with its centre in um. It is the reference for the exact order. The groups
lie as follows:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order along the edge
     - Where
   * - west
     - ``rst_n``, ``clk``
     - at the south end, between 10 and 40 um above the core's lower edge
       (``rst_n`` at 47.88 um, ``clk`` at 49.98 um)
   * - west
     - ``in_ready``, ``in_valid``, ``in_data[63]`` down to ``in_data[0]``,
       ``in_tag[1]``, ``in_tag[0]``
     - one group inside a 300 um span centred on the core's mid-height
       (634.35 to 934.35 um), from 793.38 to 934.08 um
   * - east
     - lane 1: ``out_valid[1]``, ``out_llr[18]`` to ``out_llr[35]``,
       ``out_index[15]`` to ``out_index[29]``, ``out_frame[3]`` to
       ``out_frame[5]``
     - one group within engine 1's logic band, from 585.48 to 661.08 um
   * - east
     - lane 0: ``out_valid[0]``, ``out_llr[0]`` to ``out_llr[17]``,
       ``out_index[0]`` to ``out_index[14]``, ``out_frame[0]`` to
       ``out_frame[2]``, ``out_status``
     - one group within engine 0's logic band, north of lane 1, from
       841.68 to 919.38 um
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``,
       ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``,
       ``jtag_trst_n``, in the order that the pin placer chose
     - under the west column, between 10 um east of the core's west edge
       and the halo of the engine 1 macro row (20.08 to 132.56 um), from
       20.64 to 131.04 um
   * - north
     - ``VDD`` and ``VSS``, five taps each
     - see the supply section below

The block has 184 signal pins: 70 on the west edge, 75 on the east edge and
39 on the south edge. No pin lies within 20 um of a corner.

Routing over the block
----------------------

The chip cannot route over the block. The block's signals use Metal2 to
TopMetal1 (Metal1 only inside the cells) and its power grid uses TopMetal1 and TopMetal2, so the LEF
obstructs every layer from Metal1 to TopMetal2 over the whole outline. Reach
each pin from outside the outline on its own layer.

The GDS already contains the block's own fill, which meets the kit's
density rules inside the outline. The lowest window that ``make density``
finds on the final GDS is 26.8% on Metal5 at (1600, 400), against the kit's
minimum of 25%. Keep chip fill out of the outline.

Clock
-----

``clk`` enters on the west edge near the southwest corner. A trunk of four
buffers, routed with double width and spacing, takes it to a root buffer at
the die centre, and a tree below the root reaches every flop and the clock
pins of the ten macros. The arrival of ``clk`` at the block's sinks is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest sink
     - Latest sink (insertion delay)
     - Mean over the registers
     - Skew
   * - slow (1.08 V, 125 C)
     - 2.222 ns
     - 2.427 ns
     - 2.242 ns
     - 0.205 ns
   * - fast (1.32 V, -40 C)
     - 0.979 ns
     - 1.074 ns
     - 0.986 ns
     - 0.095 ns

The earliest and latest sinks and the skew are late arrivals, with the 5%
late derate, over the 11,501 sinks that ``clk`` reaches in functional mode
(the macros' 36 clock pins included), from ``make clock-report`` on the
final layout. The mean is that of the sign-off run of record
(``katsura_siso-record1``), which takes each register's arrival midway
between early and late and leaves the macros out. Over those registers the
same run gives a skew of at most 0.161 ns at any corner.

The specification holds insertion delay to 3.0 ns and skew to 0.6 ns at
both corners, because the neighbours share ``clk``. Every port budget below
counts from the mean arrival of ``clk`` at the block's registers, not from
the pin. Balance the chip's clock tree so that the demodulator's and the
decoder's registers see the clock edge at that mean arrival. In practice you
treat the ``clk`` pin as a sink whose insertion delay is the mean figure of
each corner. The timing models already contain the insertion delay in their
arcs, so a chip timing run with them sees the block correctly once the tree
is balanced.

The tree was built to a skew bound of 0.15 ns. The macros' clock pins
arrive early, at 2.222 to 2.352 ns at the slow corner against 2.257 to
2.427 ns for the flops, and that spread is part of the skew figures above.

``jtag_tck`` is asynchronous to ``clk`` and runs at up to 20 MHz. In test
mode (``test_mode`` high) the test access port runs on ``clk`` instead.

Supply
------

Each rail is fed only from five taps on TopMetal2 at the north edge. Each
tap is a pin 12 um wide that runs from y = 1,531.36 um, the south edge of
the VSS bus, to the die edge at 1,570 um. The VSS bus (24 um wide) lies
outermost, the VDD bus (24 um wide) 5 um south of it, and each VDD tap
passes through a gap in the VSS bus. Each rail has one tap in every fifth of
the core's width. Connect all ten taps, because the block's grid and its
drop were analysed with every tap fed.

.. list-table::
   :header-rows: 1

   * - Tap, west to east
     - VDD centre x (um)
     - VDD current (mA)
     - VSS centre x (um)
     - VSS current (mA)
   * - 1
     - 357.935
     - 40.1
     - 285.965
     - 33.2
   * - 2
     - 981.675
     - 38.5
     - 909.705
     - 35.5
   * - 3
     - 1,605.415
     - 36.7
     - 1,533.445
     - 38.6
   * - 4
     - 2,229.155
     - 40.8
     - 2,157.185
     - 43.6
   * - 5
     - 2,852.895
     - 40.6
     - 2,780.925
     - 45.9

The currents are those of the peak workload (both engines on continuous
low-SNR random 8PSK) at 236.1 mW at the typical corner (1.2 V), from the
sign-off power and drop run on the final layout (``katsura_siso-record1``).
The drop analysis gives the current of every grid segment, not of each
source, so each tap's current is the sum over the segments that leave its
pin shape. The five taps of each rail add up to 196.7 mA, which agrees with
the power divided by the supply (196.8 mA). The block's own static drop at
that power, from the taps to the worst cell, is 0.622% (7.46 mV) on VDD and
0.661% (7.94 mV) on VSS.

The specification allows 2% of the supply per rail at 1.25 times the peak
workload's power, which is 1.6% at the workload's power. The drop of the
chip grid up to the taps adds to the block's own drop. Your grid must
therefore keep its drop at each tap within 1.6% less the block's figure, at
the power above. On VSS, the worse rail, that is 1.6% less 0.661%, or 0.94%
(11.3 mV).

Port timing
-----------

The block was closed against the budgets below, in every mode, at the slow
and fast corners, with 5% on-chip variation on cells and wires and a clock
uncertainty of 0.23 ns for setup and 0.05 ns for hold. An input delay is the
time after the clock edge (at the mean register arrival) by which your logic
must have delivered the input at the pin. An output delay is the time that
your logic needs after the pin, up to that clock edge. A minimum of 0 ns
means that the block holds its outputs past the edge and needs its inputs
held just as long.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
     - Load
   * - ``in_data``, ``in_tag``, ``in_valid``
     - ``clk``
     - 0 and 2.9 ns
     -
     -
   * - ``in_ready``
     - ``clk``
     -
     - 0 and 3.9 ns
     - 10 fF
   * - ``out_valid``, ``out_llr``, ``out_index``, ``out_frame``,
       ``out_status``
     - ``clk``
     -
     - 0 and 3.9 ns
     - 50 fF
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``clk``
     - 0 and 40% of the period
     -
     -
   * - ``scan_out``
     - ``clk``
     -
     - 0 and 40% of the period
     - 10 fF
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck`` (``clk`` in test mode)
     - 0 and 40% of the period
     -
     -
   * - ``jtag_tdo``
     - ``jtag_tck`` (``clk`` in test mode)
     -
     - 0 and 40% of the period
     - 10 fF
   * - ``rst_n``, ``jtag_trst_n``
     - none
     - asynchronous, at most 7.8 ns from the pin to every flop inside
     -
     -

The periods are those of the modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``jtag_tck``
     - ``test_mode``
     - ``scan_en``
   * - functional and BIST
     - 7.8125 ns (128 MHz)
     - 50 ns (20 MHz)
     - 0
     - 0
   * - scan shift
     - 40 ns (25 MHz)
     - 50 ns
     - 1
     - 1
   * - scan capture
     - 40 ns
     - 50 ns
     - 1
     - 0

Every input, ``clk`` and ``jtag_tck`` included, was driven by a
``sg13g2_buf_4``. Drive each input with a cell at least that strong, and
keep the load on each output within the figure above, or time the block
again with its timing models and your own drivers and wires. ``in_ready`` is
driven from a flop and does not depend on ``in_valid`` in the same cycle.
``jtag_tdo`` changes on the falling edge of ``jtag_tck``.

Reset and configuration
-----------------------

Bring the block up in this order:

#. Hold ``rst_n`` and ``jtag_trst_n`` low, and ``test_mode`` and ``scan_en``
   low, while the supply and ``clk`` start.
#. Release ``jtag_trst_n`` while ``jtag_tck`` is stopped or ``jtag_tms`` is
   high. The test access port then follows ``jtag_tms`` from the first
   rising edge of ``jtag_tck``.
#. Release ``rst_n`` at any time. It is synchronized inside, and
   ``in_ready`` rises at most four rising ``clk`` edges later.
#. Send one configuration packet with the frame length, both taps, the
   energy table and the LLR scale for your channel, and from release 1.1
   the LLR clamp (see *LLRs for the decoder*). After its last beat
   ``in_ready`` stays low until the status word has left on lane 0
   (``out_status`` high for one cycle). The values apply from the next frame.
#. Start frames with a frame-start beat (tag 1).

The reset values allow frames of 21,600 symbols, but the energy table
resets to zero, so configure the block before the first frame. A later
packet may be sent between frames at any time. Each reset works alone:
``rst_n`` loses every window in flight but keeps the test access port's
state, and ``jtag_trst_n`` does not disturb traffic. The interface
specification (*Katsura-SISO interface*, sections *Configuration registers*,
*Status word* and *Resets*) gives every register, flag and case.

The input takes one beat of four symbols a cycle. The two engines sustain
two symbols a cycle (256 Msym/s), so ``in_ready`` will be low for about half
of the cycles of a continuous stream. The lanes have no back-pressure. The
decoder must take one LLR triple per lane and cycle and write it by
``out_frame`` and ``out_index``, because windows leave the two lanes in an
order that follows the dealing. A window's first symbol is on its lane at
most 560 cycles after the clk edge that takes the window's first beat, where
the window finds its engine and its frame number free.

Test
----

Scan
~~~~

Every flop is on one of 16 scan chains, from ``scan_in[c]`` to
``scan_out[c]``. Chains 0 to 12 hold 721 flops each and chains 13 to 15 hold
720, which makes 11,533 scan flops in all (``make scan-sim`` on the final
netlist). The spare flops are on no chain. For scan test, hold ``test_mode``
high. Shift with ``scan_en`` high and capture with it low, at up to 25 MHz
on ``clk``. While ``scan_en`` is high every clock gate is open, and in test
mode the test access port's flops run on ``clk`` and shift with the rest. In
test mode ``rst_n`` reaches the flops directly, past the synchronizer, so
change it only while ``clk`` is stopped. In functional mode ``scan_out``
shows the last flop of each chain and carries no meaning. The hand-off
netlist holds the chains as stitched, and the chain order follows from it.

Test access port
~~~~~~~~~~~~~~~~

The test access port follows IEEE 1149.1 with a 4-bit instruction register
that captures 0101, and has no boundary-scan register. Registers shift least
significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001, selected after reset
     - 32 bits, 0x10516001
   * - ``BIST_RUN``
     - 1000
     - 1 bit; Update-DR with a 1 requests a BIST run
   * - ``BIST_STATUS``
     - 1001
     - 32 bits, the BIST state and result
   * - ``BYPASS``
     - 1111, and every other code
     - 1 bit

The manufacturer field of ``IDCODE`` is 0, for you to set.

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C- at the ``clk`` rate over all ten macros at
once, in functional mode (``test_mode`` low). To run it and read the result:

#. Load ``BIST_RUN``, shift in a 1 and pass Update-DR.
#. Load ``BIST_STATUS`` and read its 32 bits until bits 1 to 0 read 2
   (done). Each Capture-DR takes a fresh copy.
#. Read bit 2, which is set when some macro failed, and bits 3 to 12 for
   the macro that failed: bit 3 + 5e + m for engine e (0 or 1) and macro m,
   where m = 0 is the symbol buffer and m = 1 to 4 are metric-store macros 0
   to 3.

On a block that is idle when the request arrives, ``in_ready`` is low for
exactly 5,127 ``clk`` cycles (40.1 us at 128 MHz), the march's 5,120
operations and 7 cycles to hold and release the input. An open frame or
configuration packet is first completed and the engines drain, and the march
then starts. On an idle block with ``jtag_tck`` at 20 MHz, ``BIST_STATUS``
reads done from about 805 ``jtag_tck`` cycles (40.3 us, about 5,150 ``clk``
cycles) after the request at 128 MHz, and from about 688 (34.4 us, about
5,160 ``clk`` cycles) at 150 MHz, counted from the falling ``jtag_tck`` edge
in the request's Update-DR to that in Capture-DR (run record *BIST done time
and the cycle after the status word*). A ``BIST_RUN`` during a run is
ignored. A ``rst_n`` during a run stops it, and
``BIST_STATUS`` then reads 3 (aborted). A ``jtag_trst_n`` returns
``BIST_STATUS`` to 0 (idle) without stopping the march.

Views
-----

``make handoff`` writes the views from the final database and copies the
filled GDS from the final folder. The views that you receive were made by
``make handoff`` on the layout of commit d69db44, and its checks passed. The
LEF pins agree with the GDS and the pin order within 1 nm, and the models'
port timing agrees with the block's own timing within 0.010 ns at both
corners (largest difference 0.0029 ns at ``out_index[6]`` slow, 0.0015 ns at
``in_tag[1]`` fast).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner or mode
   * - layout, with fill, decap and spare cells
     - ``katsura_siso.gds``
     - none
   * - abstract, pins and obstructions
     - ``katsura_siso.lef``
     - none
   * - timing model
     - ``lib/katsura_siso_slow.lib``, ``lib/katsura_siso_fast.lib``
     - slow: cells and SRAMs at 1.08 V and 125 C; fast: cells at 1.32 V
       and -40 C, SRAMs at 1.32 V and -55 C
   * - parasitics of the routed wires
     - ``spef/katsura_siso_slow.spef``, ``spef/katsura_siso_fast.spef``
     - slow with wire capacitance scaled by 1.12, fast by 0.88
   * - gate-level netlist, with scan chains and spare cells
     - ``katsura_siso.v``
     - none
   * - constraints
     - ``sdc/katsura_siso_func.sdc``, ``sdc/katsura_siso_shift.sdc``,
       ``sdc/katsura_siso_capture.sdc``
     - functional (also BIST), scan shift, scan capture
   * - pin order
     - ``katsura_siso.pins``
     - none

The timing models were written from the functional constraints with the
clocks propagated through the built tree, and without the input driving
cells, so that they hold the block's own delays alone. The written
constraints hold the port budgets with the register that they count from,
so you can read them without the project's scripts.

LLRs for the decoder
--------------------

Each lane gives three 6-bit LLRs per symbol, from -31 to +31, positive for
a 0. Bit i of a symbol is bit i of the Gray label of its 8PSK point. An LLR
of +31 or -31 means either a gap to the best competing path at or beyond
the clamp, or that none of the other three paths that the combine keeps
differs from the best path in that bit. The second case is by far the
common one, so a clamped LLR says less about reliability than its value
suggests.

The share of clamped LLRs, measured with the bit-exact reference model on
the testbench's workload channel (taps 0.92 + 0.12j and 0.38 - 0.22j,
amplitude 40, LLR scale 24, random 8PSK, 21,600 symbols a point), is:

.. list-table::
   :header-rows: 1

   * - Es/N0
     - LLRs at +31 or -31
     - Of those, with the wrong sign
     - All LLRs with the wrong sign
     - Clamped LLRs at 256 Msym/s
   * - 4 dB
     - 56.4%
     - 5.75%
     - 17.1%
     - 433 M/s
   * - 6 dB
     - 56.5%
     - 2.38%
     - 12.5%
     - 434 M/s
   * - 8 dB
     - 56.5%
     - 0.61%
     - 8.5%
     - 434 M/s
   * - 10 dB
     - 56.4%
     - 0.07%
     - 4.9%
     - 433 M/s

Every one of these clamps comes from a bit with no listed competitor, and
none from a large gap. At a scale of 64 only 3 of the 64,800 LLRs at 4 dB
are clamped by their gap. The share does
not fall with the SNR, because in 96% to 99% of symbols the four kept paths
end in the best path's state or a neighbouring point, whose Gray labels
differ from it in one bit, so the other bits are left without a competitor.
With two engines the block gives 768 M LLRs/s, so about 433 M of them a
second arrive at full magnitude. At 4 dB, 5.75% of those have the wrong
sign. If your decoder gives ±31 its full weight, those errors enter it at
full confidence. The run and its command are recorded in the run record
*Share of clamped LLRs*. The figures come from the model, not from a
simulation of the netlist.

Release 1.1, the first ECO, adds the register LLR_CLAMP at address 0x06
(bits 4 to 0, reset value 31), which sets the magnitude of an LLR whose bit
no other kept path opposes. Release 1.0 has no such register and always
gives 31, as release 1.1 does until you write the register. Write it in a
configuration packet between frames, and it applies from the next frame.
The recommended setting is the value that the sign errors of these LLRs
imply, ln((1-p)/p) for a wrong-sign share p, converted to LLR steps at a
scale of 24 on the workload channel above:

.. list-table::
   :header-rows: 1

   * - Es/N0
     - Unopposed LLRs
     - Wrong sign among them
     - Recommended LLR_CLAMP
   * - 4 dB
     - 56.35%
     - 5.75%
     - 9
   * - 6 dB
     - 56.50%
     - 2.38%
     - 7
   * - 8 dB
     - 56.51%
     - 0.61%
     - 6
   * - 10 dB
     - 56.39%
     - 0.07%
     - 6

Use the row nearest your operating point. At another LLR scale the value
grows in proportion to the scale. The figures come from the reference model
(``python3 model/clamp_share.py --recommend``, recorded in the run record
*Share of clamped LLRs*, section *Clamp for the decoder*). The decoder's
error rate with these settings was not simulated.
