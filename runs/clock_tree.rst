Clock tree
==========

``make cts`` builds the clk tree on the placed design. clk enters at the
south end of the west edge. A root buffer (``sg13g2_buf_16``) is placed at
the die centre, where the two logic bands meet, and the tree builder adds
three repeaters on the way from the pin to it. These four trunk nets get a
rule of double width and spacing. The tree below the root reaches all 11,483
rising-edge clk sinks, the ten macros among them, with at most 8 loads on
each clock cell. The 67 flops of the test access port run on ``jtag_tck``
through the clock mux in ``siso_tap``, and a small tree below the mux, which
clk also uses in test mode, reaches them.

The constraints are read again once the tree stands, so that the port
budgets count from the mean clock arrival. Setup and hold are then repaired,
with 0.1 ns of hold margin at every endpoint, since the SRAM inputs need
that much.

Tree spread over the whole die
------------------------------

The first tree had 2.3 ns of skew and an insertion delay of 1.3 to 3.6 ns,
with 1,831 buffers and 1,175 mm of clock wire, by the tree builder's own
report (in the tools' log excerpts). A leaf net of 8 sinks spanned 1,513 um,
and every clock buffer stood either west of x = 170 um or east of x = 3,150
um. Those are the two columns that the engine fences leave free. The tree
builder and the legalizer keep a cell that belongs to no group out of every
fence, so the whole tree was built in the two columns and each level crossed
the die. A skew bound of 0 and a fence of type SUGGESTED changed nothing.

The fences only keep each engine in its strip during global placement, so
``flow/cts.tcl`` now removes them before anything is added. With the same
settings the tree then came to 65 ps of skew and 267 mm of wire.

Skew bound
----------

``CTS_MAX_SKEW`` bounds the skew that the tree builder spends on slack.
A balanced tree (bound 0) gave 61 ps of skew at the slow corner and met
setup with no slack to spare after repair. A bound of 0.3 ns lets the
builder clock the metric store macros early for their read paths, as the
specification's timing budget allows. That gave +0.17 ns of setup slack and
needed 538 hold buffers instead of 777, so the bound is 0.3 ns.

Results
-------

Arrivals are the late arrivals at every rising clock pin, macros included,
as ``flow/cts.tcl`` prints them. The limits are the specification's 3.0 ns
of insertion delay and 0.6 ns of skew.

.. list-table::
   :header-rows: 1

   * - Item
     - First tree
     - Fences removed, skew bound 0.3 ns
   * - clock buffers
     - 1,831
     - 1,832
   * - clock wire (tree builder's estimate)
     - 1,175 mm
     - 266 mm
   * - clk arrival, slow corner
     - 1.25 to 3.82 ns
     - 1.937 to 2.248 ns
   * - clk skew, slow corner
     - 2.57 ns
     - 0.310 ns
   * - clk arrival, fast corner
     - 0.54 to 2.42 ns
     - 0.908 to 1.110 ns
   * - clk skew, fast corner
     - 1.89 ns
     - 0.201 ns
   * - tck arrival, slow and fast
     - 0.75 to 0.87 ns, 0.30 to 0.37 ns
     - 0.827 to 0.840 ns, 0.357 to 0.363 ns
   * - setup slack after repair, slow
     - -0.35 ns (TNS -8.26 ns)
     - +0.262 ns
   * - hold slack after repair, slow and fast
     - -0.43 ns (worst of both)
     - +0.129 ns, +0.042 ns
   * - hold buffers
     - 4,132
     - 323

The first tree's figures come from ``report_clock_latency``, which takes
early against late arrivals and so counts the derates as skew. The last
column is from the wire model that the routing record describes, on the
placement with the read registers at their macro pins.

Other changes in this stage
---------------------------

The scan_en tree that placement built was 30 levels deep. Repair in this
stage now takes in the nets under case analysis too, and brought it to 23
levels, each with at most 8 loads. ``buffer_ports`` puts a buffer on every
switching port (81 inputs, 93 outputs), for the reason given in the routing
record.

Not checked
-----------

- Arrivals are from estimated wires here. The routed figures are in the
  routing record.
- No lockup latches are placed between scan segments on different branches,
  and the shift mode was not timed.
- The project's own report of insertion delay and skew, and the port
  registers' distance from the mean arrival, are still to come.
