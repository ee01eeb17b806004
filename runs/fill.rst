Fill with the kit's filler
==========================

The final GDS is filled in three steps of ``make gds``. ``flow/fill.py mark``
draws a frame on EdgeSeal around the die, since the kit's filler fills only
inside a seal ring, and marks the macros and the layers that take the
project's tiles as keep-outs. The kit's ``filler.py`` then runs in KLayout with
``-rd no_activ``, and ``flow/fill.py merge`` takes back only its fill cells and
draws the project's tiles on the layers that the filler leaves short.

Kit filler alone
----------------

The same steps with no tile layers were run by hand on the unfilled GDS of
the final layout (commit bbdb683), and the density report was run on the
result. Lines of its log:

::

   fill: Metal1     9329 shapes from the kit's filler
   fill: Metal2     40725 shapes from the kit's filler
   fill: Metal3     25567 shapes from the kit's filler
   fill: Metal4     44610 shapes from the kit's filler
   fill: Metal5     77076 shapes from the kit's filler
   fill: TopMetal1  0 shapes from the kit's filler
   fill: TopMetal2  17664 shapes from the kit's filler
   density: Metal2     global  22.2% (35 to 60), 21 windows  13.4% at (2000, 400) to  24.4% at (0, 0) (25 to 75)  FAIL
   density: Metal3     global  25.7% (35 to 60), 21 windows  18.4% at (1200, 400) to  26.7% at (2000, 770) (25 to 75)  FAIL
   density: Metal4     global  24.9% (35 to 60), 21 windows  16.6% at (2000, 400) to  27.3% at (0, 770) (25 to 75)  FAIL
   density: Metal5     global  21.5% (35 to 60), 21 windows  17.4% at (0, 400) to  23.1% at (1200, 0) (25 to 75)  FAIL
   density: FAIL, 73 misses

The filler's squares fit only a few of the gaps between routes on Metal2 to
Metal5, so these four layers miss both the global and the window limits.
Metal1, TopMetal1 and TopMetal2 pass with the filler alone (TopMetal1 gets no
fill and stands at 43.9% from the grid's straps). Activ and GatPoly meet
their limits without fill. The project's tiles are therefore kept on Metal2
to Metal5 only (``FILL_TILE_LAYERS`` in ``flow/config.mk``).

Final GDS
---------

``make density`` on the final filled GDS (run f1 of ``runs/closure.rst``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill
     - Global
     - Lowest window
   * - Activ
     - none
     - 39.4%
     - 37.6%
   * - GatPoly
     - none
     - 21.0%
     - 20.1%
   * - Metal1
     - kit filler
     - 39.3%
     - 39.0%
   * - Metal2
     - tiles, 87,953
     - 36.0%
     - 27.8%
   * - Metal3
     - tiles, 65,516
     - 37.7%
     - 28.0%
   * - Metal4
     - tiles, 72,982
     - 42.0%
     - 30.4%
   * - Metal5
     - tiles, 104,305
     - 47.4%
     - 26.8%
   * - TopMetal1
     - none
     - 43.9%
     - 42.9%
   * - TopMetal2
     - kit filler
     - 39.7%
     - 37.6%

The report passes with 0 misses, and the drc check of the sign-off run of
record (``build/signoff/katsura_siso-record1``), which includes the kit's
density rules, passes on the same GDS. The tiles keep the kit's fill width
and space by construction; tiles that drawn metal cut below 1 um or closer
than 0.42 um are dropped (2,062 on Metal2, 1,293 on Metal3, 495 on Metal4,
95 on Metal5).
