First routing
=============

``make route`` takes the clock tree database through global routing, timing
repair on the global routes, antenna repair, decap and fill, detailed routing
on 8 threads and extraction with the kit's rules. The routed database and
DEF are ``build/katsura_siso/route.odb`` and ``route.def``. Slack is reported
at the slow and the fast corner on the extracted wires.

The final run routed with no overflow, no router DRC violation and no
antenna violation, and meets setup and hold at both corners.

Wires twice as heavy as estimated
---------------------------------

The first route missed setup by 0.98 ns once extracted, although repair on
the global routes had left +0.11 ns:

::

   route: global route, repaired at slow: setup WNS 0.000 ns, TNS 0.00 ns, worst setup slack 0.112 ns, hold WNS 0.242 ns
   route: detailed route at slow: setup WNS -0.977 ns, TNS -594.80 ns, worst setup slack -0.977 ns, hold WNS 0.320 ns

The failing paths were ordinary logic whose weak cells drove long nets, such
as an ``sg13g2_inv_1`` with a load of 0.20 pF and a slew of 1.23 ns in the
acquisition metric. Over 1,428 sampled nets the extracted wire capacitance
was 1.91 times the estimate. The estimate took the LEF's own layer values
(0.093 fF/um on Metal2), while the kit flow's values, which were fitted to
extraction with the same rules, give 0.173 fF/um. Every stage now takes the
kit flow's values (``WIRE_RC`` in ``flow/config.mk``).

With those values the placement read -0.43 ns (TNS -3.55 ns), on the metric
store reads. The placer had drawn the read registers toward their loads, so
that ``read_data[13]`` of engine 0's first macro stood at x = 2,410 um with
its macro pin at x = 619 um, and six inverters carried the read across. The
placement now moves each register that a macro output drives alone to the
row in front of its pin, right after global placement. That covers 384
registers, and the placement met again at +0.31 ns.

Hold at the scan inputs
-----------------------

The next route met setup but missed hold at the fast corner by 12 ps, on
``scan_in[11]`` into the first flop of its chain. The port drove the flop's
``SCD`` pin straight over a long wire with no cell between. The estimate on
the global routes gave that wire more delay than extraction did, so repair
with 0.1 ns of margin, and also with 0.15 ns, left it alone. The clock tree
stage now runs ``buffer_ports``, which puts a buffer on every switching port,
and the path then met with 0.085 ns.

Clock trunk
-----------

With double spacing on TopMetal1 too, the global router found no room for
the trunk between the grid's TopMetal1 straps and took it down to Metal4.
The trunk rule now doubles width and spacing up to Metal5 and leaves
TopMetal1 at its own 1.64 um width, and the trunk then runs on Metal5 and
TopMetal1 with short jogs on Metal4.

Results
-------

Global routing reported no overflow. 130 gcell edges were over their
reduced capacity by 136 tracks in all, each with free tracks left (the
message is in the tools' log excerpts).

.. list-table::
   :header-rows: 1

   * - Item
     - First route (LEF wire values)
     - Final
   * - setup slack at global route, slow, before and after repair
     - -0.152 ns, +0.112 ns
     - +0.276 ns, +0.276 ns
   * - hold slack at global route, fast, after repair
     - +0.101 ns
     - +0.101 ns
   * - setup slack routed, slow (TNS)
     - -0.977 ns (-594.8 ns)
     - +0.265 ns (0)
   * - hold slack routed, slow
     - +0.320 ns
     - +0.200 ns
   * - setup slack routed, fast
     - +3.170 ns
     - +3.133 ns
   * - hold slack routed, fast
     - +0.073 ns
     - +0.083 ns
   * - clk arrival routed, slow (skew)
     - not measured
     - 1.878 to 2.262 ns (0.384 ns)
   * - clk arrival routed, fast (skew)
     - not measured
     - 0.822 to 0.980 ns (0.157 ns)
   * - router DRC violations
     - 0
     - 0
   * - antenna violations after routing
     - 0
     - 0
   * - wire, vias
     - 8.61 m, 1,193,453
     - 8.43 m, 1,220,739

In the final run repair on the global routes added 77 hold buffers and no
setup change. Antenna repair on the global routes found 28 violations and
left them to the router's jumpers, and the router cured 142 nets with 153
jumpers and one diode. 104,396 decap cells fill the
free sites, and 53,043 fill cells take the gaps too narrow for decap.
Clock tree and routing together take 1 min 42 s on 8 threads, of which
detailed routing is 14 s.

Not checked
-----------

- The kit has one set of extraction rules, so both corners are timed on
  nominal wires. Sign-off takes maximum wires at the slow corner and minimum
  ones at the fast corner, about 11% from nominal.
- Only the functional mode was timed. Shift and capture are not.
- The router's own checker is the only DRC so far. Neither the kit's DRC
  deck nor LVS has run on this database, and no GDS is written yet.
- Decap and fill are placed before detailed routing, so any later change
  must remove the fillers first and place them again before the router runs.
- Continuous integration still stops after placement.
