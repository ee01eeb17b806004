Katsura-SISO interface
======================

This is what the block shows at its ports and registers. Every port is
sampled or driven on the rising edge of its clock, ``clk`` for the stream and
the lanes and ``jtag_tck`` for the test access port, except where a row says
otherwise. ``ENGINES`` is the number of engines and of output lanes.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Width
     - Direction
     - Use
   * - west
     - ``in_data``
     - 64
     - in
     - four symbols, symbol j in bits 16j+15 to 16j, I in the upper byte;
       symbol j of a frame's beat b is symbol 4b + j of the frame
   * - west
     - ``in_tag``
     - 2
     - in
     - 0 data, 1 first beat of a frame, 2 configuration beat, 3 last
       configuration beat of a packet
   * - west
     - ``in_valid``
     - 1
     - in
     - a beat is offered
   * - west
     - ``in_ready``
     - 1
     - out
     - the block takes the offered beat; driven from a flop
   * - west, south end
     - ``clk``
     - 1
     - in
     - functional, BIST and scan clock
   * - west, south end
     - ``rst_n``
     - 1
     - in
     - clk-domain reset, active low, asserted asynchronously
   * - east
     - ``out_valid``
     - ``ENGINES``
     - out
     - bit e: lane e carries a value this cycle
   * - east
     - ``out_llr``
     - 18 x ``ENGINES``
     - out
     - lane e in bits 18e+17 to 18e: LLR of bit i in bits 18e+6i+5 to 18e+6i
   * - east
     - ``out_index``
     - 15 x ``ENGINES``
     - out
     - lane e in bits 15e+14 to 15e: symbol index within the frame
   * - east
     - ``out_frame``
     - 3 x ``ENGINES``
     - out
     - lane e in bits 3e+2 to 3e: frame number modulo 8
   * - east
     - ``out_status``
     - 1
     - out
     - lane 0 carries the configuration status word
   * - south
     - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - scan chains; in functional mode ``scan_out`` shows the last flop of
       each chain and carries no meaning (it is low in the RTL, before the
       chains are inserted)
   * - south
     - ``scan_en``
     - 1
     - in
     - scan shift enable, also the clock gates' test enable
   * - south
     - ``test_mode``
     - 1
     - in
     - scan test: clk for the test access port, ``rst_n`` straight to the
       flops
   * - south
     - ``jtag_tck``
     - 1
     - in
     - test access port clock, asynchronous to clk
   * - south
     - ``jtag_tms``, ``jtag_tdi``
     - 1 each
     - in
     - test mode select and data in, sampled on the rising edge of
       ``jtag_tck``
   * - south
     - ``jtag_trst_n``
     - 1
     - in
     - test access port reset, active low, asserted asynchronously
   * - south
     - ``jtag_tdo``
     - 1
     - out
     - test data out, changes on the falling edge of ``jtag_tck``; 0 outside
       Shift-IR and Shift-DR
   * - north
     - ``VDD``, ``VSS``
     - five taps each
     - supply
     - TopMetal2 block pins

Input stream
------------

A beat is taken in each cycle in which ``in_valid`` and ``in_ready`` are both
high. ``in_ready`` does not depend on ``in_valid`` in the same cycle. A
frame-start beat (tag 1) carries the frame's first four symbols, and the
data beats (tag 0) that follow carry the rest, four symbols each, until the
configured frame length is complete. Gaps in ``in_valid`` are allowed
anywhere.

``in_ready`` goes low:

* from ``rst_n`` until the first cycle in which the distributor can take a
  beat, which is at most four rising clk edges after ``rst_n`` rises;
* while a beat would find no room in the symbol buffer or write queue of its
  engine, or of the engine that takes it as a head word;
* once the distributor's four-beat input buffer is full behind a frame-start
  beat, which is taken and waits there until the frame with the same number
  has left the engines;
* after the last beat of a configuration packet, until the status word has
  left;
* while a BIST request waits for the block to drain, and while BIST runs.

Output lanes
------------

Lane e carries the LLRs of the windows that engine e detects, one symbol per
cycle, each window on consecutive cycles in descending index. Every symbol of
every frame comes out exactly once. The order of windows across lanes follows
the dealing and is not fixed, so a receiver writes by frame number and index.
While ``out_valid`` of a lane is low, its ``out_llr``, ``out_index`` and
``out_frame`` are 0.

A window's first symbol (index 256 w) reaches its lane at most 560 cycles
after the window's first beat is taken, counted from the clk edge that takes
that beat to the edge at which the symbol's LLRs are first on the lane, where
the window finds its engine and its frame number free.

Configuration registers
-----------------------

A configuration packet is one or more beats with tag 2, the last one with
tag 3 (a packet of one beat has tag 3 alone). Each beat writes one register:
``in_data`` bits 39 to 32 give the address and bits 31 to 0 the value.
Bits 63 to 40 are ignored. A later beat to the same address in one packet
replaces the earlier one.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset value
     - Meaning
   * - 0x00
     - FRAME_LENGTH
     - 14 to 0
     - 21600
     - symbols in a frame: a multiple of 4 from 4 to 32764. Any other value
       is refused, and the old length stays. Bits 31 to 15 are ignored.
   * - 0x01
     - TAP0
     - 15 to 0
     - 0x0040
     - h0: real part in bits 7 to 0, imaginary part in bits 15 to 8,
       two's complement, 64 stands for 1.0
   * - 0x02
     - TAP1
     - 15 to 0
     - 0x0000
     - h1, as TAP0
   * - 0x03
     - ENERGY_LOW
     - 31 to 0
     - 0
     - E(0) in bits 7 to 0, then E(1), E(2), E(3); unsigned
   * - 0x04
     - ENERGY_HIGH
     - 31 to 0
     - 0
     - E(4) to E(7), as ENERGY_LOW
   * - 0x05
     - LLR_SCALE
     - 7 to 0
     - 8
     - LLR scale, unsigned, 64 stands for 1.0
   * - 0x06
     - LLR_CLAMP
     - 4 to 0
     - 31
     - magnitude of an LLR whose bit no other listed path opposes,
       unsigned; 0 gives such a bit an LLR of 0. Release 1.1 only.

Unused value bits are ignored. A beat to any other address changes nothing
and is reported in the status word.

LLR_CLAMP belongs to release 1.1, the first ECO. Release 1.0 has no
register at 0x06, gives an unopposed bit a magnitude of 31, and reports a
beat to 0x06 as one to an unknown address. Because LLR_CLAMP resets to 31,
a block of release 1.1 gives the same outputs as one of release 1.0 after
``rst_n`` until a packet writes the clamp, so the first packet and the
first frame after a reset are taken and detected as before.

Status word
-----------

After the last beat of a packet, every engine and lane drains, the staged
values take effect, and the status word leaves on lane 0 for one cycle:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``out_valid`` bit 0, ``out_status``
     - 1
   * - lane 0 ``out_index``
     - number of packets applied since reset, modulo 32768 (1 for the first)
   * - lane 0 ``out_llr`` bit 0
     - the packet's frame length was refused
   * - lane 0 ``out_llr`` bit 1
     - the packet wrote an unknown address (0x07 to 0xFF, and 0x06 in
       release 1.0)
   * - lane 0 ``out_llr`` bit 2
     - a packet was dropped since the last status word
   * - lane 0 ``out_llr`` bit 3
     - a frame was cut short since the last status word
   * - lane 0 ``out_llr`` bit 4
     - beats were discarded since the last status word
   * - lane 0 ``out_llr`` bits 17 to 5, ``out_frame``
     - 0

``out_status`` is low in every other cycle. The first frame after the status
word uses the new values.

Test access port
----------------

The test access port follows IEEE 1149.1, with a 4-bit instruction register
that captures 0101 and no boundary-scan register. Registers shift in at
``jtag_tdi`` and out at ``jtag_tdo``, least significant bit first.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001, also after reset
     - 32 bits, 0x10516001 (version 1, part 0x0516, manufacturer field 0 for
       the chip integrator to set)
   * - ``BIST_RUN``
     - 1000
     - 1 bit, captures 0; Update-DR with a 1 requests a BIST run, unless one
       is running
   * - ``BIST_STATUS``
     - 1001
     - 32 bits, captured as below
   * - ``BYPASS``
     - 1111, and every other code
     - 1 bit, captures 0

.. list-table::
   :header-rows: 1

   * - BIST_STATUS bits
     - Meaning
   * - 1 to 0
     - 0 idle (no run since the test access port's reset), 1 running
       (requested or marching), 2 done, 3 aborted
   * - 2
     - some macro failed (with state done)
   * - 3 + 5e + m
     - macro m of engine e failed: m = 0 for the symbol buffer, 1 to 4 for
       metric-store macros 0 to 3
   * - 31 to 3 + 5 ``ENGINES``
     - 0

A run passes through these states as seen at BIST_STATUS:

* ``BIST_RUN`` with a 1 raises the request, and the state reads running.
* The clk side acknowledges when it takes the request. The acknowledge
  stays high until the result has been taken, so the TAP ignores a further
  ``BIST_RUN`` for the whole run, also after a ``jtag_trst_n``.
* On a block that is idle when the request reaches the clk side,
  ``in_ready`` is low for exactly 5,127 cycles: the march's 5,120
  operations and 7 cycles to hold the input, start, finish and release it.
* The result crosses with its own request and acknowledge. The state then
  reads done, with the fail bits. Bits 31 to 2 are 0 in every other state.
* ``rst_n`` clears the handshake on both sides. A request still crossing and
  a running march read aborted. A run whose result has not yet crossed also
  reads aborted; idle and done are kept. BIST_STATUS changes at the third
  rising edge of ``jtag_tck`` after ``rst_n`` falls, so a Capture-DR from the
  fourth edge reads aborted. A ``BIST_RUN`` whose Update-DR ends at one of the
  first four rising edges of ``jtag_tck`` after ``rst_n`` rises reads
  aborted; from the fifth it runs.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - metric-store slot
     - forward write on port A, backward read on port B
     - never the same address: the address order alternates between uses of
       a slot, and a forward pass into a slot starts only after the backward
       pass on its previous window has started
   * - symbol buffer port
     - forward read, acquisition read, queued write
     - forward read first, then acquisition read, then the oldest queued
       write
   * - write queue and ring
     - a beat for an engine without room
     - the beat is not taken (``in_ready`` low) until a credit returns
   * - configuration and traffic
     - a configuration beat inside a frame
     - the frame is cut short there and the packet is taken
   * - configuration and traffic
     - beats after a packet's last beat
     - not taken until the status word has left: the next beat can be taken
       in the cycle after the status word's cycle
   * - configuration and frames
     - a frame-start beat inside a packet
     - the packet is dropped (reported in the next status word) and the
       frame starts
   * - BIST and traffic
     - a BIST request inside a frame or packet
     - the frame or packet completes, and a beat that ends the open frame
       early is taken and the frame or packet that it opens completes too;
       then no further beat is taken, the block drains and the march runs;
       beats are taken again the cycle after it ends
   * - BIST and the test access port
     - ``BIST_RUN`` while a run is in progress
     - ignored
   * - lane 0
     - status word and LLRs
     - never in one cycle: the status word leaves only after every lane has
       drained
   * - frame numbers
     - a frame start while the frame eight before still has LLRs to leave
     - the frame-start beat is taken and waits in the distributor's
       four-beat input buffer, and ``in_ready`` goes low once that buffer is
       full; the frame's first window is dealt, and the dealing count taken,
       when the frame eight before has left the engines

Error cases
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - frame start early (before the configured length is complete)
     - the frame ends at the beats received, its open window becomes its
       last window, a head being collected is shortened or dropped, the cut
       is reported, and the new frame starts
   * - frame start late (data beats after the length is complete)
     - the extra data beats are discarded and reported
   * - configuration beat mid-frame
     - the frame is cut short as above and the packet is taken
   * - data before any frame start
     - discarded and reported
   * - data beat inside a packet
     - discarded and reported; the packet stays open
   * - frame length not a multiple of 4, 0, or over 32764
     - refused and reported; the old length stays

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low, alone, mid-traffic
     - every clk-domain flop returns to its reset value at once: lanes go
       invalid in the same cycle, windows in flight are lost and never come
       out, ``in_ready`` goes low, configuration returns to its reset values
       and frame numbers restart at 0. A march in progress stops. The test
       access port's handshake flops are cleared with it, so a request in
       flight is dropped and BIST_STATUS reads aborted. A run whose result
       has not yet crossed also reads aborted; idle and done are kept. The
       instruction register and the TAP state are kept.
   * - first cycles after ``rst_n`` rises
     - ``in_ready`` rises at most four rising edges later; a beat offered
       from the first cycle is taken in the first cycle with ``in_ready``
       high. No BIST starts.
   * - ``jtag_trst_n`` low, alone
     - the TAP goes to Test-Logic-Reset with ``IDCODE`` selected, and
       BIST_STATUS returns to idle. Traffic is not affected. A march in
       progress runs on, and BIST_STATUS reads done with its result once it
       ends. No BIST starts.
   * - first ``jtag_tck`` cycles after ``jtag_trst_n`` rises
     - the TAP follows ``jtag_tms`` from the first rising edge
   * - ``test_mode`` high
     - the TAP's flops run on clk, and ``rst_n`` resets them as well as the
       clk domain, without the synchronizer
