The kit's extra DRC rules
=========================

The sign-off of record leaves the kit's extra rules out
(``[decks] extra_rules = false``), as at a release of a block over 10,000
cells. ``make drc-extra`` runs the sign-off's drc check once with them turned
on, on the final filled GDS, with its own output folder
(``build/signoff/katsura_siso.drc-extra``). The check splits the extra rules
into six decks that run on one core each, beside the main deck and the
density rules.

Result
------

The second run, alone on the machine apart from a reproduction run of the
sign-off on three cores, started at 17:52 on the same GDS (run f1, commit
bbdb683, signed off on commit d69db44) and ended after 3,875 s. The drc check
passes with the extra rules, 862 KLayout rules and the density rules, with no
marker:

::

   PASS  drc          3 of 3 items passed, 3875 s
   deck pass ran 862 KLayout rules, density; markers in .../katsura_siso.drc-extra/drc
   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 3511.02 seconds

The largest deck (``extra0``, 194 rules from NW.a on) took 3,511 s and 7.1 GB.
The fill rules of every metal (M1Fil to M5Fil, TM1Fil, TM2Fil: width, space
and density) and the slot rules all report 0 errors. The SRAM macros are
black boxes in this check, as in the sign-off of record. The sign-off of
record keeps the release setting (``extra_rules = false``).

First attempt
-------------

The first run on the final GDS of run f1 (commit bbdb683) started at 16:01
beside the whole sign-off of record. With both, the machine had 6 GB of its
47 GB left, so the extra-rules run was stopped at 16:44 to let the sign-off
of record finish. Three of the six extra decks had completed by then, each
with no marker:

::

   Rule LU.a: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 608.15 seconds
   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 1201.26 seconds
   Rule LU.d: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 1502.98 seconds

The other three decks (``extra0``, ``extra3`` and ``extra5``) had run for 37,
26 and 16 minutes and were using 5.8, 4.5 and 4.9 GB when they were stopped.
Their rules were not judged in this attempt.

On the earlier layout at 3,200 x 1,600 um, with the project's own tiles on
every metal, an earlier attempt found 4,615 markers before its largest deck
was stopped for memory, all of them fill width (MnFil.a1, under 1 um) and
fill space (MnFil.b, under 0.42 um) on Metal2 to Metal5, where the tile
script left slivers. The tile script now drops every tile under the least
width or space and stops if any remains (``flow/fill.py``), and the final GDS
takes the kit's filler on Metal1 and TopMetal2.
