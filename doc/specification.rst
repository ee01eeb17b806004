Katsura-SISO specification
==========================

Katsura-SISO is the soft-output 8PSK detector of the demodulator ASIC. It
takes the demodulator's symbol stream on the west edge, runs max-log
forward-backward detection over an 8-state, 64-branch trellis, and gives three
6-bit LLRs for every symbol to the LDPC decoder on the east edge. It is built
flat in IHP SG13G2 as one level, ``katsura_siso``, clocked at 128 MHz. The
number of detection engines is the parameter ``ENGINES`` in ``siso_pkg``.

This document gives the function bit for bit, the schedule, the memories,
clocks, resets and modes, the floorplan and the budgets. The ports and
registers, with every case where two requests meet, are in the interface
specification (``doc/interface.rst``). The Python model in ``model/`` is the
executable form of the arithmetic below, and the testbench checks the RTL
against it.

Channel and trellis
-------------------

The channel leaves one symbol of memory:

   y(k) = h0 x(k) + h1 x(k-1) + n(k)

The trellis state is the previous symbol, so a branch (s', s) joins state
s' = x(k-1) to state s = x(k). Symbol s (0 to 7) is the 8PSK point at phase
s times 45 degrees, and its bits are the Gray label g(s) = s XOR (s >> 1).
Bit i of the symbol is bit i of g(s).

Arithmetic
----------

Every operation below is on integers. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. ``sat(v, n)`` limits v to the n-bit two's
complement range.

Inputs and taps
~~~~~~~~~~~~~~~

I and Q are 8-bit two's complement. The taps h0 and h1 are 8-bit complex
values in which 64 stands for 1.0.

Correlator
~~~~~~~~~~

For each symbol the correlator forms c0 = y conj(h0) and c1 = y conj(h1):

   cr = sat((yI hI + yQ hQ) >>> 6, 8)

   ci = sat((yQ hI - yI hQ) >>> 6, 8)

Branch metric
~~~~~~~~~~~~~

The constellation is scaled by 32 and rounded:

.. list-table::
   :header-rows: 1

   * - s
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - XC(s)
     - 32
     - 23
     - 0
     - -23
     - -32
     - -23
     - 0
     - 23
   * - XS(s)
     - 0
     - 23
     - 32
     - 23
     - 0
     - -23
     - -32
     - -23

The three tables of a symbol are

   A(s) = (c0r XC(s) + c0i XS(s)) >>> 5, from -184 to 184 (9 bits)

   B(s') = (c1r XC(s') + c1i XS(s')) >>> 5

   E(d), the 8-bit unsigned energy table of the configuration, d = (s - s') mod 8

and the branch metric is

   gamma(s', s) = A(s) + B(s') - E((s - s') mod 8), from -623 to 368 (11 bits)

Recursions
~~~~~~~~~~

State metrics are 12 bits wide and wrap around (arithmetic modulo 4096), with
no normalization in the loops. Metric a is taken as at least metric b when
(a - b) mod 4096 is below 2048. The recursions are

   forward: alpha_k(s) = max over s' of alpha_k-1(s') + gamma_k(s', s)

   backward: beta_k-1(s') = max over s of beta_k(s) + gamma_k(s', s)

Only the value of the maximum is kept, so the order in which candidates are
compared does not change the result.

The modulo compare is exact while every set of candidates spans less than
2048. The spread of a metric vector is bounded by the spread of A (or B) plus
the spread of E, which is 368 + 255 = 623, and a candidate set adds the spread
of gamma over one index, 368 + 255, so it spans at most 1246.

The engines keep each recursion in a folded form that needs only one
addition per branch in the loop. The forward register holds alpha_k(s) -
A_k(s), and each branch adds G_k(s') - E(d) with G_k(s') = A_k-1(s') +
B_k(s') (A\_-1 = 0). The backward and acquisition registers hold beta_k-1(s')
- B_k(s'), and each branch adds D_k(s) - E(d) with D_k(s) = A_k(s) + B_k+1(s).
Every candidate set is the specification's own, shifted by one value, so the
compares see the same spans and the maxima are exact.

Combine
~~~~~~~

For symbol k the combine first normalizes both metric vectors against their
state 0, off the loops:

   an(s') = (alpha_k-1(s') - alpha_k-1(0)) mod 4096, read as 12-bit signed

   bn(s) = (beta_k(s) - beta_k(0)) mod 4096, read as 12-bit signed

It then forms all 64 branch sums

   M(s', s) = an(s') + gamma_k(s', s) + bn(s)

in 13-bit signed arithmetic (they lie between -1869 and 1614), and ranks them
by M, larger first. Branch number 8 s + s' breaks ties, the lower number
ranking first. The first four are kept with their destination s.

For each bit i, the gap is M of the best entry less M of the first of the
other three listed entries whose label g(s) differs from the best entry's in
bit i. The magnitude is

   mag = min(31, (gap x scale) >> 6)

where scale is the 8-bit LLR scale of the configuration (64 stands for 1.0).
Where none of the other three entries differs in bit i, the bit is
unopposed and mag is the 5-bit LLR clamp of the configuration. The LLR is
+mag where bit i of the best entry's label is 0 and -mag where it is 1, so
LLRs are symmetric from -31 to +31 and a positive LLR favours a 0. A clamp
of 0 gives an unopposed bit an LLR of 0.

The clamp register belongs to release 1.1, the first ECO. It resets to 31,
and release 1.0, which has no such register, always gives an unopposed bit
a magnitude of 31. At the reset value both releases give the same LLRs bit
for bit. An opposed bit whose scaled gap passes 31 still gets 31, whatever
the clamp.

Windows and heads
-----------------

A frame of N symbols (N a multiple of 4) is cut into W = ceil(N / 256)
windows. Window w holds symbols 256 w to min(256 w + 256, N) - 1, and its
length L is 256 except in the last window. Every window but the last carries a
head, which is the next window's first min(32, symbols left) symbols. No
window takes symbols of another frame.

For a window of length L:

#. The forward pass starts from equal metrics, alpha\_-1(s) = 0, and runs
   k = 0 to L - 1.
#. The acquisition runs the backward recursion over the head from equal
   metrics, from its last symbol down to its first. Its result is
   beta_L-1 for the window. The last window of a frame has no head, and its
   beta_L-1 is 0 for every state.
#. The backward pass runs k = L - 1 down to 0. At each k it gives symbol k's
   LLRs from alpha_k-1, gamma_k and beta_k, then steps to beta_k-1.

Dealing
-------

The window distributor counts symbols in the frame and cuts the windows. It
deals the first beat of each window to the engine with the fewest own words
that are dealt but not yet read by its forward pass, with ties going to the
lower engine number. A window that is not the first of its frame is never
dealt to the previous window's engine, because that engine takes the
window's first beats as its head at the same time. The first window of a
frame may go to any engine, since the last window of the frame before takes
no head. This keeps the forward passes of every engine busy back to back and
balances the partial last windows of a frame across the engines.

Each beat of a window goes to the window's engine as an own word. The first
eight beats of every window but the first of its frame also go to the
previous window's engine as head words, or fewer where the frame ends first.

Frame boundaries
~~~~~~~~~~~~~~~~

A frame ends when its configured length is complete. A frame-start beat or a
configuration beat that arrives before that ends the frame at the beats
received so far (the frame is cut short). The open window then becomes the
frame's last window and takes no head. Where the previous window's head is
still being collected, it ends at the beats received, or is dropped where no
beat of it has arrived. The status word reports the cut.

Data beats outside a frame (before any frame start, after a frame's length
is complete, or inside a configuration packet) are taken and discarded. The
status word reports them.

Frames are numbered from 0 after reset, modulo 8, and every LLR carries its
frame number in ``out_frame``. A frame-start beat that arrives while the
frame with the same number (eight frames before) still has LLRs that have not
left the engines is taken and waits in the distributor's four-beat input
buffer, and ``in_ready`` goes low once that buffer is full. The frame's first
window is dealt, and the dealing count taken, when the frame eight before has
left the engines, so at most eight frames are on the lanes and their numbers
differ.

Engine schedule
---------------

An engine works on one window at a time in each of its three recursions. For
a full window on an idle engine, counted in cycles from the clk edge that
takes the window's first beat at the input:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Input register, skid buffer, dealing and the engine's entry register
     - 0 to 4
   * - Own words written to the symbol buffer, then the head
     - 3 to about 95
   * - Forward pass, symbols 0 to 255
     - about 8 to 264
   * - Acquisition over the head in reverse, once the head is written
     - about 100 to 140
   * - Backward pass, symbols 255 to 0
     - about 268 to 524
   * - Combine pipeline and lane register
     - about 10 more
   * - Symbol 0's LLRs first on the lane
     - 533 measured, against the limit of 560

Symbol 0 of a window comes out last, because the backward pass runs in
reverse. The figures are measured by the testbench on windows that find
their engine free; its ``FIGURE latency_cycles`` counts from the cycle before
that edge and reads one more (534).

Each engine takes one symbol per cycle. With four engines, a window reaches
each engine every 256 cycles, which is one forward pass, so the input runs at
four symbols per cycle (512 Msym/s) with ``in_ready`` high. On frames of
whole windows and on the workload's frames of 21,600 symbols the sustained
rate is min(4, ``ENGINES``) symbols per cycle: the forward passes of
consecutive windows on one engine run back to back, with no idle cycle
between them. A short window between long ones can leave the forward pass
idle, because a forward pass into a slot starts only after the backward pass
on its previous window has started: on frames of 260 symbols back to back an
engine takes 0.985 symbols a cycle (147.7 Msym/s at 150 MHz).

Memories
--------

Symbol buffer
~~~~~~~~~~~~~

Each engine has one RM_IHPSG13_1P_256x64_c2_bm_bist macro, used as a ring of
256 words of four symbols (one input beat each). A window takes its own words
and then its head words, at most 72 words. The ring's write pointer wraps
after word 255.

The macro has one port. Reads have priority over writes: the forward pass
reads one word every four symbols, and the acquisition reads the head words
in reverse once the last head word is written. Writes wait in a write queue.
With four or more engines the input runs at one beat a cycle, and an engine
takes 64 own words in 64 cycles while its forward pass reads 16, so the queue
holds 24 words. With fewer engines the engines take at most three quarters of
the input rate, and a queue of 8 words only moves the point at which a burst
waits, so the queue holds 8 words. The distributor holds a credit for every free queue place and
every free ring word of each engine. It takes no beat for an engine without a
credit of both kinds, so neither the queue nor the ring can overflow. A ring
word is freed once every older ring word is read, so a head word that is not
yet read protects the words after it.

Metric store
~~~~~~~~~~~~

Each engine has four RM_IHPSG13_2P_512x32_c2_bm_bist macros, used side by
side as one 128-bit word. Address ``{slot, a}`` of slot 0 or 1 holds, for
symbol k of the window, the forward metric stored as
f(s) = alpha_k-1(s) + B_k(s) - E(0) (12 bits, modulo 4096) and the correlator
products of symbol k:

.. list-table::
   :header-rows: 1

   * - Macro
     - Bits 31 to 0
   * - 0
     - f of states 0 and 1, and bits 7 to 0 of state 2
   * - 1
     - bits 11 to 8 of state 2, states 3 and 4, and bits 3 to 0 of state 5
   * - 2
     - bits 11 to 4 of state 5, and states 6 and 7
   * - 3
     - c0 and c1 of symbol k: c0r in bits 7 to 0, c0i, c1r, c1i above

that is, the 96 metric bits (state 0 in the lowest bits) followed by the 32
correlator bits. Port A is written by the forward pass and port B is read by
the backward pass, one word a cycle each. Windows use the two slots in turn.
A slot alternates its address order between uses: symbol k goes to address k
in one use and to address 255 - k in the next. The forward pass into a slot
also waits until the backward pass on that slot's previous window has
started. With both rules, the forward pass writes each address only after
the backward pass has read it, so the two ports never meet on one address.

Every macro has its functional and BIST ports driven through its wrapper,
``A_DLY`` and ``B_DLY`` tied to 1, byte masks at all ones, and its read data
captured in flops at its pins with no logic between, because the 2P read
takes 6.56 ns at the slow corner and the 1P read 5.15 ns.

Metric store of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 keeps every function, port and figure above and builds the
metric store of each engine from four RM_IHPSG13_1P_256x64_c2_bm_bist macros,
the symbol buffer's macro, so that all ten macros are of one type. A symbol's
entry stays 128 bits (the 96 metric bits and the 32 correlator bits above) and
lies in two macros side by side, a pair, with bits 63 to 0 in the pair's low
macro and bits 127 to 64 in its high macro. The two pairs hold 256 words each,
the two slots of the release's store.

Even symbols of a window go to pair 0 and odd symbols to pair 1. Within its
pair, symbol k of a window in slot s takes word {s, w} with w = floor(k / 2)
in one use of the slot and w = 127 - floor(k / 2) in the next, so a slot
still alternates its word order between uses. The engine control issues the
address as ``{slot, w, k mod 2}``:

.. list-table::
   :header-rows: 1

   * - Address bits
     - Meaning
   * - 8
     - slot
   * - 7 to 1
     - word w in the pair, ascending or descending by the slot's use
   * - 0
     - pair, the parity of the symbol

The forward pass writes one entry a cycle in symbol order and the backward
pass reads one a cycle in reverse, so each pass alternates between the pairs.
Every window holds a multiple of four symbols, so each pass also alternates
across a window boundary (a write of symbol L, which is odd, is followed by
symbol 0 of the next window, and a read of symbol 0 by symbol L of the next).
Once the two passes fall on different pairs they stay so, and each pair does
one access a cycle. The engine control aligns them when a backward pass
starts: its first read is of an odd symbol, and the store takes a write one
cycle after its request, so a backward pass that would start in a cycle with
a write request of an even symbol starts one cycle later. Only a gap of an
odd number of cycles in one pass while the other runs can then put the
passes on one pair. A macro is never read and written in one cycle: a read
takes its pair, and a write whose pair is being read waits in a write buffer
of one entry. The buffer's entry then finds its pair free in the next cycle,
because the read has moved on to the other pair, while the write behind it
goes to the pair being read and waits in its turn. A gap in either pass (an
input stall, an idle engine) can change the alignment either way, and the
same holds after it. One entry is therefore always enough, and an assertion
in the RTL watches it. ``MEN`` of a pair is
high only on an access, ``WEN`` only on a write and ``REN`` only on a read,
because the macro charges 72.6 pJ for a cycle with both high.

The address-order rule carries over. The forward pass into a slot still
waits until the backward pass on the slot's previous window has started, and
the word that symbol k overwrites held symbol 254 - k or 256 - k of that
window, which the backward pass reads no later than one cycle after symbol
255 - k. The forward pass reaches the store several cycles behind the
backward pass, so every word is read before it is written again, and a word
is always written before the backward pass asks for it. The store's check,
``siso_store_check``, confirms both in every testbench run, together with the
rule that no macro is read and written in one cycle and that every read
returns the word that the forward pass wrote. It is made of assertions over a
copy of the written words, which drives nothing, so synthesis leaves it out.

The timing of the store's interface is release 2.0's:

.. list-table::
   :header-rows: 1

   * - Cycle after the request
     - Write
     - Read
   * - 1
     - request registered; products taken one cycle late
     - pair's enables and address at the pins
   * - 2
     - pair's enables and address at the pins; entry on ``A_DIN`` from the
       products register and the recursion, or from the buffer
     - macro read
   * - 3
     -
     - read data in each macro's own pin register; products through the
       pair multiplexer to the backward branch metric unit
   * - 4
     -
     - metrics through the pair multiplexer into the combine's input register

Each macro's read data is captured in flops at its pins with no logic
between, as in the earlier releases, and the metrics are registered again
after the pair multiplexer. That keeps the multiplexer off the path from the
store into the combine, which is the path that needed the clock tree's 0.15 ns
skew bound in release 1.0. The read registers of a pair, the products'
late register, the buffer's data and the metrics' register each sit on a
clock gate whose enable is a flop: a pair's read registers are clocked only in
the cycle after the pair was read, by the engine or by the march.

The other organization, two symbols a word over all four macros written and
read in alternate cycles, would need 128-bit staging registers on both sides
clocked on every access, and would tie the backward pass to one phase of a
two-cycle rhythm, so that about half of the windows would wait a cycle to
start. The macro energy is the same for both (one 128-bit write and one
128-bit read a cycle, 226 pJ an engine in the typical Liberty, against 313 pJ
on the four 2P macros), so the even/odd split was chosen for its smaller and
mostly idle registers and for its schedule, which is release 2.0's but for
the aligned start: the latency is 534 cycles against 533 and each engine
keeps 127.65 Msym/s in the testbench's workload run, in which no write waits
in the buffer (``make store-stats``).

Configuration
-------------

The configuration unit holds the taps, the energy table, the LLR scale, the
LLR clamp (from release 1.1, reset value 31) and the frame length. A
configuration packet is staged as it arrives. After its last beat
``in_ready`` goes low until every engine and every lane has drained. The
staged values are then applied together, the status word leaves on lane 0,
and ``in_ready`` rises again. The values therefore apply from the next
frame, and every frame is detected with one set of values.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk period
     - tck period
     - scan_en
     - test_mode
   * - ``func`` (also BIST)
     - 7.8125 ns
     - 50 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 50 ns
     - 1
     - 1
   * - ``capture``
     - 40 ns
     - 50 ns
     - 0
     - 1

The SDC clocks are ``clk`` on port ``clk`` and ``tck`` on port ``jtag_tck``.
They are asynchronous to each other. Uncertainty is 0.23 ns for setup and
0.05 ns for hold on both. In test mode a clock mux in ``siso_tap`` gives the
test access port's flops clk, so that every flop shifts on the clk tree. The
mux select is ``test_mode``, which is constant in each mode.

``rst_n`` reaches the clk domain through ``siso_reset_sync``, with
asynchronous assertion and a two-flop synchronous release. In test mode the
port drives the reset directly. ``jtag_trst_n`` resets the test access port.
A reset of either domain alone is specified in the interface specification.

The clk and tck domains exchange a BIST request and a BIST result, each with
a four-phase request and acknowledge. Every request and acknowledge crosses
through ``siso_sync`` (two flops), and the fields that a request qualifies
are held stable until its acknowledge returns. The reset state of both sides
means no request, so a reset of either domain alone never starts a BIST.

Test
----

Full scan puts every flop on 16 chains whose lengths differ by at most 2% of
the longest. The chains are inserted in the flow; the RTL declares the ports
(``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``) and ties
``scan_out`` low. Clock gates are ``sg13g2_slgcp_1`` inside
``siso_clock_gate``, with the test enable on ``scan_en``.

Memory BIST runs March C- at 128 MHz through the macros' BIST ports:

   up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
   up or down (r0)

with all-zero and all-one words. Each engine's march unit drives its five
macros in parallel: the symbol buffer over 256 words through its one port,
and each metric-store macro over 512 words, written through port A and read
through port B. A read is compared one cycle after the read data reaches the
wrapper's read register. A run takes 10 x 512 operations plus a few cycles
(about 5,130 cycles, 40 us).

In release 3.0 the march keeps its 512 steps. Address bit 8 picks the store
pair and bits 7 to 0 the word, so each element runs over one pair and then the
other, and every store macro gets a whole March C- over its 256 words, while
the symbol buffer sits out the upper half as before. Each store macro's read
is compared in that macro's own pin register, whose clock gate also opens on
a march read of its pair, so a fault in either pair is seen. The run takes
the same 10 x 512 operations, and ``in_ready`` stays low for 5,127 cycles on
an idle block, as in release 2.0.

The controller is started and read through the test access port (instructions
``BIST_RUN`` and ``BIST_STATUS``). A request is taken at once when the block
is idle. Otherwise the open frame or packet is completed, ``in_ready`` then
stays low, every engine and lane drains, and the march runs. While BIST runs
``in_ready`` is low and the functional macro ports are idle, so no LLR is
computed from a memory that the march has written.

Spare-cell groups (a scan flop, two NAND2, two NOR2, two inverters, a MUX2,
tie-high and tie-low) make up about 1% of the cell area, on a grid that
leaves no cell more than 150 um from a group. The grid's pitch is at most
170 um, so the 3,119.52 x 1,546.02 um core takes 19 x 10 groups at steps of
164.2 x 154.6 um. A cell in a grid cell is then at most half the diagonal,
112.8 um, from its group, which leaves 37 um for the groups that move off the
macro rows into the gaps between the macros.

Size and number of engines
--------------------------

Trial synthesis at four engines counted 327,120 cells, 80,275 an engine, and
an outline of 11.4 mm2, against the 7 mm2 slot and the 150,000 cells that the
sign-off machine takes at 130 nm. No value of ``ENGINES`` from 2 to 5 met
both, so the engines were made smaller in the RTL (folded branch metrics, a
smaller write queue below four engines) and ``ENGINES`` was set to 2. Two
engines come to 137,203 cells, the value nearest 110,000 within the limit,
since three would need about 200,000. The block then has two lanes, sustains
two symbols per cycle (256 Msym/s), and keeps the rate of 128 Msym/s in each
engine. The figures and runs are in ``runs/outline.rst``.

Floorplan
---------

The die is 3,140 x 1,570 um (4.930 mm2, 4,929,800 um2), twice as wide as
tall, within the specification's outline of 4,930,000 um2. The core is
3,119.52 x 1,546.02 um inside a 10 um margin. The outline was fixed at RTL freeze from the first
signed-off layout, whose routed standard cells covered 2.121 mm2 (58.6% of
its core less the macros):

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - routed standard cells of the first signed-off layout
     - 2.121 mm2
   * - the same at 62% utilization
     - 3.421 mm2
   * - macros: 8 of 685.49 x 219.77 um and 2 of 784.48 x 118.78 um
     - 1.392 mm2
   * - core
     - 4.813 mm2
   * - die with the 10 um margin, 2:1 (3,132.6 x 1,566.3 um), taken to
       the largest 2:1 die on a 10 um grid within the limit, 3,140 x 1,570 um
     - 4.930 mm2

Utilization counts the standard cells, spares and tie cells included and fill
and decap cells left out, over the core less the macros. The core edges snap
inward to whole sites (0.48 um) and rows (3.78 um), which moves the core by
less than one row and one site, 0.3% of its area or 0.2 points of
utilization. The layout check therefore holds the routed layout within half
a point of the target, from 61.5% to 62.5%, and the placed layout at no more
than 62.5%, since the tree and repair still add cells after placement.

The engines lie in horizontal strips of 771 um, engine 0 to the north. Each
strip holds its four metric-store macros in a row that runs from the west
column to the east side, with the three gaps between macros shared out
evenly (81.60 um), and its logic band beside them. Engine 0's row faces south
and engine 1's row is mirrored to face north, so both rows face their own
logic. Each symbol buffer sits at the west end of its logic band, against the
west column and next to the correlator, acquisition and forward recursion,
and the backward recursion and combine lie toward the east end, near the
lane pins. The two buffers meet back to back at the middle of the die, where
the ``in_`` pins enter.

The west column holds only the top-level logic: the distributor, the
configuration unit, the BIST controller, the test access port and the input
stage at the ``in_`` pins. Its width is derived from that logic's synthesized
area (86,959 um2), grown by 1.3 for scan flops, repair and the tree and
placed at 60% density over the full core height, which gives 121.5 um plus
the 10 um macro halo. Each engine's logic is fenced to its own strip east of
the column during global placement. With two engines the logic bands meet in
the middle of the die, which leaves rows of cells at the centre for the
clock root.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``in_*``
     - west, a 300 um span at mid-height, at the distributor
   * - ``clk``, ``rst_n``
     - west, at the south end
   * - ``out_*`` of lane e
     - east, within engine e's logic band
   * - ``scan_*``, ``test_mode``, ``jtag_*``
     - south, under the west column, west of the engine 1 macro row
   * - ``VDD``, ``VSS``
     - north, five taps each on TopMetal2

Signals route on Metal2 to TopMetal1, and the grid also uses TopMetal2.

Clock tree
----------

clk enters at the south end of the west edge. A trunk of four buffers takes
it to a root buffer at the die centre, where the two logic bands meet, and
its nets have twice the width and spacing on Metal5 (TopMetal1 keeps its own
width of 1.64 um, which already exceeds twice the minimum spacing rule). A
tree below the root reaches every rising-edge clk sink, the ten macros
among them, with at most eight loads on a clock cell, as the library's
fanout limit requires. The tree builder's skew bound is 0.15 ns: at 0.3 ns
it clocked the metric store's read registers 0.39 ns after the combine's
registers that they feed, on the worst path of the design (run n1 in
``runs/closure.rst``). Insertion delay must be at most 3.0 ns and skew at most 0.6 ns over
every clk sink at both corners. The 67 flops of the test access port run on
``jtag_tck`` through the clock mux in ``siso_tap``, with a small tree of
their own below it.

Power grid and drop
-------------------

Each rail is fed only from its five taps on the north edge. A TopMetal2 bus
24 um wide runs along the north edge for each rail and joins its taps.
TopMetal1 straps 10 um wide for each rail (21% of the layer a rail) carry the
current south. Their pitch is derived from the core's width so that each
fifth of it, one tap's section, holds exactly 13 straps of each rail, and
every tap then meets its strap at the same place in its section:
3,119.52 um / 65 = 47.99 um, taken down to 47.98 um so that the strap offset
of a quarter pitch stays on the 5 nm grid. TopMetal2 straps 10 um wide at a
pitch of 100 um spread the current east and west, Metal5 straps cross the
macros' Metal4 supply pins, and Metal1 rails feed the rows.

The limit of 2% is set at 1.25 times the peak workload's power. Static drop
is linear in the current, so the limit at the measured power is
2% / 1.25 = 1.6%, and the sign-off drop check is held to 1.6% at the power of
the workload run.

The grid was sized for 0.4 W, 0.33 A a rail at 1.2 V, which
is above the estimate for two engines. At that current the budget splits as
follows, with TopMetal1 at 0.021 ohm and TopMetal2 at 0.0145 ohm a square:

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate at 0.4 W
   * - TopMetal1 straps: 4.9 mA each over 1,546 um, fed from one end
     - 0.7%
   * - north bus: 66 mA a tap, spread 320 um each way
     - 0.3%
   * - TopMetal2 straps, vias and Metal1 rails
     - about 0.1%
   * - total, against 1.6%
     - about 1.1%

The sign-off power and drop run on the routed database gives the figure that
counts.

Timing budget
-------------

The clock period is 7.8125 ns. At the slow corner the setup uncertainty of
0.23 ns, the 5% derates and the scan flops' setup leave about 6.4 ns of logic
for a flop-to-flop path.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
     - Slack at placement
   * - add-compare-select loops, three an engine
     - one addition of a precomputed branch value, then two 4-way parallel
       compares and a 2-way stage, in one cycle
     - met, among the paths with the least slack
   * - metric-store read to its register
     - flop at the macro pins, no logic; read registers are placed in front
       of their macro pins, and the tree's skew bound of 0.15 ns keeps
       them from being clocked late against the combine
     - met after the registers were placed at the pins
   * - combine
     - five stages: ranking within each state, two merge levels, gap and
       saturation, scale
     - met
   * - west inputs, east outputs
     - first and last flop at the edge: 4.7 ns and 3.7 ns after the port
       budgets
     - met
   * - distributor to engines
     - a register in the distributor and another at the engine's entry
     - met

The slack figures at placement are from the placement run of 02:49 in
``runs/`` (ideal clocks, wires estimated with the kit flow's fitted values).

Extraction and repair by corner
-------------------------------

The kit's extraction rules are nominal. Sign-off scales wire capacitance by
1.12 at the slow corner and by 0.88 at the fast one, and the flow does the
same everywhere: its wire estimates before routing take the kit's values with
the capacitance scaled for each corner, and after routing the flow writes the
layout as DEF, extracts it with the nominal rules as sign-off does, and reads
each corner's SPEF with its capacitance scaled. Setup and hold repair after
routing therefore works on the figures that sign-off reads. The last stage of
the flow is an ECO on the routed database: it extracts the routed wires,
repairs slew and capacitance with 10% of each limit in hand, repairs setup
and hold to keep 0.05 ns at every corner, legalizes, and reroutes the changed
nets. Setup is judged at the slow corner and hold at the fast corner, in
every mode; the flow's last slack and sign-off's are compared in
``runs/runs.csv`` for every run of record. The figures of the final layout
are in the README and ``runs/closure.rst``.

Timing models
-------------

The hand-off Liberty model of each corner is written in a session that has
only that corner loaded, from the routed database with the corner's scaled
SPEF and the functional constraints without the port driver. Its setup and
hold of the ``in_`` pins and its clock-to-output of the ``out_`` pins and
``in_ready`` must agree with the block's own timing of the same boundary, at
the same corner and on the same SPEF, within 0.010 ns. That tolerance is
larger than the rounding of the model's tables and smaller than the errors
that the check is there to catch: a model written from wires without the
corner's scaling, or with another corner loaded. The check's failing case
loads the net before one lane output's port buffer with 0.2 pF, which makes
the layout 0.21 to 0.27 ns later than the model, and is caught.

Release 4.0: 150 MHz speed grade
--------------------------------

Release 4.0 (configuration ``katsura_siso_hs``) is release 3.0 clocked at
150 MHz. Its function, interface, pins, macros, modes, scan, BIST and every
target other than the clock, power and die area are release 3.0's, and the
reference model is unchanged. Its sources are release 3.0's units with the
changed ones in ``hs/rtl/`` (``hs/design.json``): the add-compare-select
recursion (``siso_acs``), the engine that wires it (``siso_engine``) and the
march check (``siso_march_check``).

Clock and constraints
~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 6.667 ns in the functional mode, in which BIST also runs.
Scan shift and capture keep 40 ns and ``tck`` 50 ns. Only the period
changes: the setup uncertainty of 0.23 ns, the hold uncertainty of 50 ps and
the 5% OCV are margins of the clock and the cells, and the input delay of
2.9 ns and the output delay of 3.9 ns are the neighbours' and the channel's,
so they stay in nanoseconds. The test ports keep 40% of their own clocks.
The crossings' and the asynchronous resets' maximum delays are one clk
period, 6.6 ns (``constraints/hs_func.sdc``, ``constraints/hs_ports.tcl``,
``constraints/hs_shift.sdc`` and ``constraints/hs_capture.sdc``). The tree
keeps release 1.0's bounds: insertion delay at most 3.0 ns and skew at most
0.6 ns over every clk sink.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The schedule is release 3.0's in cycles, so the figures scale with the clock.
An engine takes a symbol a cycle in steady state: at least 148.4 Msym/s is
required, and the bench's workload run gives 149.58 Msym/s an engine, 299.2
Msym/s on two (sign-off bench, ``test=workload``, 150 MHz). The first symbol
is on its lane 534 cycles after the edge that takes a window's first beat on a
free engine (at most 560), 3.56 us at 150 MHz. BIST holds ``in_ready`` low for
10 x ``STORE_WORDS`` + 7 = 5,127 cycles, 34.2 us.

No path takes more than one cycle. No stage is added, so the metric store is
read in the same cycle of the schedule as in release 3.0, the engine
control's phase rule is unchanged, and ``make CONFIG=katsura_siso_hs
store-stats`` counts 0 of 129,600 writes waiting in the buffer in the
workload run of each engine (37 and 45 in ``test=store``, as release 3.0).

Timing groups and their measures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's routed layout (its ECO database) timed at 6.667 ns with its
extracted wires at the slow corner has 1,907 failing endpoints in the
functional mode and 97 in each test mode (``make CONFIG=katsura_siso_hs
trial-timing``, table in ``runs/speed_grade/trial_groups.md``). Every one
falls in a class; each class has the measure below. Run names are those of
``runs/speed_grade.rst``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Group (mode)
     - Trial worst / total (ns), endpoints
     - Measure
     - Expected gain; result
   * - energy copy into the combine's first stage (func)
     - -0.853 / -355.98, 680
     - Synthesis at 6.667 ns: the subtract-and-compare of the combine's
       first stage, a ripple of ten ``a221oi`` cells in the trial path, is
       mapped for the period, and the layout repairs setup at it.
     - 0.85 ns; configuration copy class 6.619 and 6.574 ns in run x3
   * - reset release from the synchronizer (func)
     - -0.841 / -54.40, 259
     - The reset's maximum delay of 6.6 ns; the layout buffers the released
       reset as a tree for it, in place of the chain of about 40 buffers
       that release 3.0 built for 7.8 ns.
     - 0.84 ns; no failing endpoint in runs h0 and x3
   * - energy copy into the recursions (func)
     - -0.751 / -190.50, 347
     - Synthesis at the period, as above.
     - 0.75 ns; bound at -0.046 ns in run x1, none failing in x3
   * - store read into the combine (func)
     - -0.713 / -41.00, 83
     - Synthesis at the period (the class is the combine's first stage).
     - 0.71 ns; 6.539 and 6.439 ns in run x3
   * - store read into the backward metric (func)
     - -0.701 / -9.02, 27
     - Synthesis at the period.
     - 0.70 ns; none failing in x3
   * - folded-sum registers into the recursions (func)
     - -0.700 / -91.37, 173
     - The worst of them start at the branch metric unit's window-start
       tag, which selected zero for all eight source states of a recursion
       (96 multiplexer bits). Each
       recursion now registers the flag itself, one flop for each source
       state, from the tag one cycle earlier (``start_ahead``), so the
       tag flop drives eight flops and each flop drives one state's
       multiplexer. The backward recursion, which never starts a window,
       has none.
     - about 0.5 ns of fan-out; none failing in x3
   * - recursion loops (func)
     - -0.615 / -28.64, 56
     - The same start flags: the trial path spends 2.4 ns in the start
       multiplexer's ``o21ai``/``inv`` pair, which the shared flag loaded.
     - 0.6 ns; loops 6.339 to 6.513 ns in x3 (h0, without the flags:
       6.395 to 6.615 ns)
   * - march compares (func)
     - -0.604 / -1.01, 3
     - Synthesis at the period.
     - 0.6 ns; none failing in x3
   * - symbol buffer read into the correlators, scale and clamp copy into
       the combine, tap copy into the correlators, the combine's later
       stages, seed products, correlators into the branch metrics,
       folded-sum registers into the combine, branch metric registers,
       recursion metrics into the combine (func)
     - -0.368 to -0.181, 304 together
     - Synthesis at the period.
     - 0.37 ns; none failing in x3
   * - reset ports (shift, capture)
     - -0.526 / -9.52, 97 each
     - ``rst_n`` reaches the flops' reset pins directly in scan test, under
       the 6.6 ns maximum delay of the asynchronous reset; the layout
       buffers the port's net for it.
     - 0.53 ns; none failing in x3
   * - distributor (no failing endpoint, +0.030 ns), clock-gate enables
       and test ports in the functional mode (none failing)
     - none
     - The distributor is timed with the rest at the period: 6.009 ns in
       run x3 (release 3.0: 6.637 ns at 6.667).
     - kept inside the period

Costs. Synthesis at the period and the start flags together take the
synthesized netlist from release 3.0's 130,327 cells and 8,490 registers to
139,631 cells and 8,520 registers (area 2,535,869 to 2,632,416 um2 with the
macros). The start flags are 32 registers (8 for each of the two starting
recursions of an engine), and the acquisition branch metric unit's
first-step tag register, which only the old shared flag read, goes from each
engine: 30 more registers.
Routed, the standard cells grow from release 3.0's 1.905 mm2 to 2.099 mm2
(run x3), 10%, which sets the outline below. Power is measured by sign-off
on the routed layout (``runs/power.rst``, Release 4.0).

Measures built and left out, with their figures in ``runs/speed_grade.rst``:
the add-compare-select and the combine's first stage written on differences
(the previous metrics' differences shared, 28 energy gaps held in
configuration registers; run h1) met the bench bit-exactly but ended its
layout at -0.603 ns, where release 3.0's datapath synthesized at the period
ended at +0.044 ns (run h0), with 504 more registers; copies of the energy table local to each recursion (run x2)
add about 400 registers, and the die has no room for them at 62% within
4.4 mm2. No register stage was added to the sums or the rank, since about
770 flops an engine clocked on every cycle do not fit the power budget.

Verification additions
~~~~~~~~~~~~~~~~~~~~~~

The engine holds a march check (``siso_march_check``) that synthesis leaves
out: when a march ends, the store must have taken 5 x ``STORE_WORDS``
writes and as many reads (2,560 each), or the simulation reports an error.
It catches the march that stops after its first element, a mutant that
release 3.0's bench let pass (``make march-check-fails``), and runs on
release 3.0's bench too, bound in the simulator only (``make
march-check-sp``), so that release 3.0's RTL and netlists stay as released.

Outline and budget
~~~~~~~~~~~~~~~~~~

The floorplan is release 3.0's. The outline comes from run x1's routed
cells (2.086 mm2 at release 3.0's outline) at 62%, 2:1: 2,962 x 1,481 um,
4.387 mm2, within the 4.4 mm2 limit. Power at the peak workload is at most
218 mW, against 209.6 mW for release 3.0's energy per symbol at 150 MHz,
and static drop within 1.6% at that power.
