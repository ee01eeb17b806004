Placement timing
================

These runs placed the full design with ``make place``, first at four engines
on the trial outline of 4,800 x 2,400 um and last at two engines on
3,200 x 1,600 um (``outline.rst``). Timing is at the slow corner (1.08 V,
125 C) with the constraints of ``constraints/func.sdc``, which give 5%
derates early and late and 0.23 ns of setup uncertainty. Clocks are ideal and
wires are estimated from the placement, so hold and the clock tree are not
judged yet.

The first run, on the RTL of the first synthesis, missed by 2.04 ns. The RTL
changed under the runs that followed, and the worst slack came to -0.53 ns
with repair of slew and load alone. Setup repair, now part of
``flow/place.tcl``, brought the same netlist to -0.04 ns, on one metric store
read.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - WNS
     - TNS
     - Failing ends
   * - 01:12, first RTL, slew and load repair
     - 353,203
     - -2.04 ns
     - -302.0 ns
     - 825
   * - 01:32, slew and load repair
     - 333,736
     - -0.53 ns
     - -20.7 ns
     - 132
   * - 01:37, with setup repair
     - 333,054
     - -0.04 ns
     - -0.04 ns
     - 1
   * - 02:00, two engines on 3,200 x 1,600 um, with setup repair
     - 146,506
     - +0.10 ns
     - 0
     - 0

Paths that miss
---------------

On the first RTL three groups of paths were deep logic rather than wire, and
the RTL team has reworked them since.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Levels
   * - ``u_combine`` ``stage2_best`` to ``stage3_list`` (merge tree)
     - -2.04 ns
     - 32
   * - ``u_buffer.forward_arrival`` to ``u_forward_correlator.out_products``
     - -1.50 ns
     - 35
   * - ``u_distributor.read_pointer`` to ``frame_windows``, ``queue_credits``,
       ``ring_credits``, ``engine_data``
     - -1.41 ns
     - 24 to 27

On the four-engine RTL of 01:31 the misses before setup repair are these.
Each loses 1.5 to 2.9 ns in two or three weak cells that drive long wires,
which repair recovers.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Levels
     - Delay on loads over 50 fF
   * - ``u_backward_metric.out_gamma`` to ``u_backward_acs.metric``
     - -0.53 ns
     - 28
     - 2.90 ns
   * - ``u_store`` read register to ``u_backward_metric.out_gamma``
     - -0.41 ns
     - 31
     - 1.45 ns
   * - 2P macro ``B_DOUT`` to its read register
     - -0.34 ns
     - 2
     - 0.38 ns
   * - ``u_acquisition_correlator.out_products`` to
       ``u_acquisition_metric.out_gamma``
     - -0.26 ns
     - 28
     - 1.27 ns
   * - ``u_combine.stage1_best``, ``stage1_offset``, ``stage3_list``
     - -0.11 ns
     - 32
     - 2.54 ns

The backward recursion's worst stage is a ``sg13g2_a221oi_1`` that drives
0.10 pF with a 1.94 ns slew:

::

   2    0.10    1.94    1.64    6.19 v engines[0].u_engine._... (sg13g2_a221oi_1)

After setup repair only a 2P read path misses, by 0.04 ns, and the other 2P
reads meet by less than 0.1 ns. The macro access takes 6.56 ns at the slow
corner, which leaves too little of the 7.8 ns period once the derate, the
uncertainty and the flop's setup are counted. This is no RTL fault. The clock tree must clock the metric store macros up to
0.3 ns ahead of their read registers, within the skew limit, as planned.

At two engines (commit ee83264) every path meets at the slow corner after
setup repair. The least slack is on a 2P read (+0.10 ns) and on the
add-compare-select loops of the forward and backward recursions (+0.14 to
+0.17 ns). Each recursion depends on being placed as one compact group,
which the engine regions do not enforce, so these loops are the first to
watch once the clock tree and the routes are in.

Not checked
-----------

- Hold, the clock tree and routing were not run. The hold figures in
  ``runs.csv`` are with ideal clocks at the fast corner.
- Congestion was not judged: no global route has run.
- On the RTL of 01:08 the router took a setup repair back, because full
  timing read -2.12 ns after its incremental timing had reached -0.22 ns
  (``tools/log_excerpts.rst``). On the RTL of 01:31 the repair held. The
  cause was not found.
- No lockup latches are inserted between chain segments on different clock
  branches, because no tree exists yet.
