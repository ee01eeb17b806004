Power of release 1.1 by unit
============================

The power of the release 1.1 sign-off, 236.79 mW, is split here by unit and
by kind of cell, so that a reduction can start where the power is. The
figure comes from the sign-off of record
``build/signoff/katsura_siso_eco1-record1`` (``signoff run
signoff/katsura_siso_eco1.toml --record`` on commit 1d6b48d, with the ECO
layout of commit f6c0ed6). Its power check reads the final layout at the
typical corner (``sg13g2_stdcell_typ_1p20V_25C`` and the macros' typical
models) with the parasitics extracted at that corner, and annotates the
activity of the bench's sustained workload, both engines on continuous
low-SNR random 8PSK at 128 MHz. It writes the internal, switching and
leakage power of every leaf instance to ``power/instances.tsv`` in that
folder.

You get the tables below with ``make power-breakdown-eco1``, run here on
commit fec2fb1. It runs ``scripts/power_breakdown.py`` on that table and on
the ECO's final DEF (``build/katsura_siso_eco1/final/katsura_siso.def``) in
about 15 s, writes ``power_breakdown.csv`` (by unit) and
``power_breakdown_categories.csv`` (by category) into
``build/katsura_siso_eco1/reports``, and prints the register figures. For
another configuration, set ``POWER_SIGNOFF`` to its sign-off folder and
``POWER_DEF`` to its final DEF, and clear ``POWER_SPARE_NAMES`` when it has
no ECO. The script fails when an instance of the table is not in the DEF
or a component of the DEF is not in the table, when a line cannot be read
or its total is not the sum of its parts, and when the tables do not add up
to the sign-off's figure within 0.01 mW. ``make power-breakdown-fails``
shows it rejecting a missing instance, a changed total and a sum that
disagrees with the sign-off's figure.

Attribution
-----------

A cell whose name lies in a unit's hierarchy belongs to that unit. This
holds for every register, the SRAM macros and the clock gates. Registers
that synthesis named at engine level, such as the configuration copies,
form each engine's own row (engine top). Most combinational cells of an
engine are named at engine level, and the repair buffers have flat names.
Such a cell takes the unit of the first named register or macro that its
output reaches, in a breadth-first walk forward over unnamed cells. The
walk does not follow scan data inputs, because those lead to the next
register of the chain. A cell that reaches none takes the unit of the first
named cell found walking backward from its first input, and failing that
stays at top level. The spare cells that the first ECO connected go by the
names of their patch cells in ``runs/eco1_spares.csv``, so the clamp
registers count in the configuration and the combines.

The clock tree and the clock gates form the clock network row and are not
spread over units. Spares left unused, fill, decap and antenna diodes form
a row of their own. Of the 139,673 cells that needed the walk, 139,283 were
attributed by their fanout and 365 by their fanin. The 25 left at top level are
the buffers and inverters of the scan inputs, whose power rounds to
0.000 mW in this workload.

By category
-----------

Every cell is counted once, by kind. The four totals equal the sign-off's
own groups (clock, sequential, macro and combinational) to the last digit
shown.

=============  ======  ===========  ============  ==========  ========  =====
Category        Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share
=============  ======  ===========  ============  ==========  ========  =====
clock network    1935        9.189        11.079       0.001    20.269   8.6%
register        11693       58.916         7.865       0.008    66.790  28.2%
macro              10       85.317         0.061       0.003    85.380  36.1%
combinational  283289       18.973        45.301       0.080    64.354  27.2%
total          296927      172.395        64.306       0.093   236.793   100%
=============  ======  ===========  ============  ==========  ========  =====

By unit
-------

The register, combinational, macro and clock columns hold internal and
switching power, and leakage has its own column. The last column is the
mean power of a register of the unit, leakage included. Engine 0 takes
105.059 mW and engine 1 takes 103.620 mW.

===================================  =========  ===========  ================  ========  ========  ==========  ========  ===============
Unit                                 Registers  Register mW  Combinational mW  Macro mW  Clock mW  Leakage mW  Total mW  uW per register
===================================  =========  ===========  ================  ========  ========  ==========  ========  ===============
distributor                                722        3.893             0.661     0.000     0.000       0.001     4.555             5.39
configuration                              279        1.597             0.380     0.000     0.000       0.000     1.977             5.72
lanes                                       75        0.507             0.589     0.000     0.000       0.000     1.096             6.76
BIST controller                             22        0.121             0.000     0.000     0.000       0.000     0.121             5.50
test access port                            74        0.034             0.000     0.000     0.000       0.000     0.035             0.47
engine 0 symbol buffer                     733        1.921             0.331     2.267     0.000       0.001     4.520             2.62
engine 0 correlators                        71        0.416             1.387     0.000     0.000       0.001     1.803             5.86
engine 0 branch metrics forward            724        6.523             2.334     0.000     0.000       0.001     8.858             9.01
engine 0 branch metrics backward           749        6.490             2.480     0.000     0.000       0.001     8.971             8.67
engine 0 branch metrics acquisition        723        0.944             0.314     0.000     0.000       0.001     1.259             1.31
engine 0 recursion forward                  96        0.768             4.422     0.000     0.000       0.001     5.191             8.00
engine 0 recursion backward                 96        0.758             3.961     0.000     0.000       0.001     4.720             7.90
engine 0 recursion acquisition              96        0.124             0.600     0.000     0.000       0.001     0.725             1.30
engine 0 combine                           943        7.701            14.010     0.000     0.000       0.004    21.714             8.17
engine 0 control                           517        1.426             0.090     0.000     0.000       0.001     1.517             2.76
engine 0 metric store                      228        1.871             1.990    40.421     0.000       0.002    44.283             8.21
engine 0 BIST march                         26        0.146             0.244     0.000     0.000       0.000     0.390             5.62
engine 0 engine top                        190        1.104             0.005     0.000     0.000       0.000     1.109             5.81
engine 1 symbol buffer                     733        1.923             0.327     2.267     0.000       0.001     4.518             2.62
engine 1 correlators                        71        0.450             1.420     0.000     0.000       0.001     1.870             6.33
engine 1 branch metrics forward            724        6.483             2.248     0.000     0.000       0.001     8.732             8.95
engine 1 branch metrics backward           749        6.537             2.426     0.000     0.000       0.001     8.964             8.73
engine 1 branch metrics acquisition        723        0.969             0.348     0.000     0.000       0.001     1.319             1.34
engine 1 recursion forward                  96        0.768             4.316     0.000     0.000       0.001     5.085             8.00
engine 1 recursion backward                 96        0.746             3.976     0.000     0.000       0.001     4.723             7.77
engine 1 recursion acquisition              96        0.124             0.631     0.000     0.000       0.001     0.756             1.29
engine 1 combine                           943        7.783            12.707     0.000     0.000       0.003    20.494             8.25
engine 1 control                           517        1.408             0.070     0.000     0.000       0.001     1.478             2.72
engine 1 metric store                      228        2.013             1.856    40.422     0.000       0.002    44.292             8.83
engine 1 BIST march                         26        0.147             0.149     0.000     0.000       0.000     0.296             5.65
engine 1 engine top                        190        1.088             0.002     0.000     0.000       0.000     1.091             5.73
top level                                    0        0.000             0.000     0.000     0.000       0.000     0.000
clock network                                0        0.000             0.000     0.000    20.268       0.001    20.269
spares, fill and decap                     137        0.000             0.000     0.000     0.000       0.062     0.062             0.00
total                                    11693       66.781            64.274    85.377    20.268       0.093   236.793             5.71
===================================  =========  ===========  ================  ========  ========  ==========  ========  ===============

Registers
---------

A register whose output never changes in the workload still draws the
power of its clock pin. The script splits the registers by whether their
output switches:

==============  ======  ========  =========================  ================
Registers        Count  Total mW  Median uW per register     90th percentile
==============  ======  ========  =========================  ================
output holds       953     3.263                       5.49              6.15
output toggles   10740    63.527                       6.08              9.93
==============  ======  ========  =========================  ================

The ten largest register groups follow. A group is a register without its
bit indices, and the engine groups are those of engine 0. Engine 1 has the
same groups.

==================================================  ===================================  =====  =====  ===========
Register group                                      Unit                                 Flops     mW  uW per flop
==================================================  ===================================  =====  =====  ===========
engines[0].u_engine.u_forward_metric.out_gamma      engine 0 branch metrics forward        704  6.351         9.02
engines[0].u_engine.u_backward_metric.out_gamma     engine 0 branch metrics backward       704  6.150         8.74
engines[0].u_engine.u_combine.stage1_best           engine 0 combine                       384  3.068         7.99
engines[0].u_engine.u_combine.stage2_best           engine 0 combine                       240  2.145         8.94
u_distributor.fifo                                  distributor                            332  1.591         4.79
engines[0].u_engine.u_combine.stage1_offset         engine 0 combine                        96  0.957         9.97
engines[0].u_engine.u_acquisition_metric.out_gamma  engine 0 branch metrics acquisition    704  0.917         1.30
u_distributor.engine_data                           distributor                            128  0.777         6.07
engines[0].u_engine.u_forward_acs.metric            engine 0 recursion forward              96  0.768         8.00
engines[0].u_engine.u_backward_acs.metric           engine 0 recursion backward             96  0.758         7.90
==================================================  ===================================  =====  =====  ===========

What the figures show
---------------------

The SRAM macros take the largest share, 85.38 mW. The four two-port macros
of each metric store draw 40.42 mW, against 2.27 mW for the symbol buffer.
The registers take 66.79 mW, of which 58.92 mW is internal power, most of
it drawn by the clock pin whether or not the data changes. A register that
is clocked every cycle costs about 5.5 uW at 128 MHz when its data holds
(median 5.49 uW), and 6 to 10 uW when its data toggles (median 6.08 uW,
90th percentile 9.93 uW). The registers on gated clocks cost far less: the
acquisition branch metrics and recursion average 1.3 uW a register, the
symbol buffer 2.62 uW and the control 2.76 uW. The branch metric outputs
of the forward and backward sections are the two largest groups, 704
registers each at about 9 uW. The combine is the largest logic unit, 21.71
mW in engine 0, of which 14.01 mW is combinational. The clock network adds
20.27 mW, and leakage is 0.093 mW at this corner.

The attribution of shared cells was not checked against another method.
A buffer of the reset or scan enable tree, for example, goes to the unit of
the first register that it reaches, though it serves many. The figures are
those of the typical corner and of the one workload that the sign-off
annotates.

Plan of measures
----------------

The measures below were planned from these tables before the respin's
layout started. Release 1.0 already gates the symbol buffer's write queue,
the window descriptors and the acquisition recursion, and selects each
macro only on a real access, so none of that is counted again. The
expected savings are those of release 1.1's figures: a register that is no
longer clocked saves its own power and its share of the clock tree, about
1.7 uW (20.27 mW of clock network over 11,693 registers).

====  =======================================================  ============
Item  Measure                                                  Expected mW
====  =======================================================  ============
M1    Branch metric units register the eight folded sums        27.0
      (80 flops) instead of the 64 branch metrics (704
      flops), in all six units; the recursions, the combine
      and the metric store's write data subtract the energy
      after the register, in carry-save form
M2    Clock gates on the configuration's staged and applied     2.5
      registers (124 flops each) and on each engine's copy of
      the configuration (104 flops), opened by a write, an
      apply and the cycle after an apply
M3    Outline derived again from the smaller cell area, so      1.0
      shorter signal and clock wires
Sum                                                            30.5
====  =======================================================  ============

M1 removes 2,496 registers from the forward and backward branch metric
units, which drew 26.0 mW (6.5 mW a unit), and keeps 320 registers there
at about 9 uW, 2.9 mW. It removes 1,248 gated registers of the acquisition
units (3.8 mW down to 0.4 mW, net 1.6 mW after the folded sums), and the
clock tree loses 2,496 sinks that are clocked every cycle, about 4.2 mW.
The energy subtraction moves from ahead of the register to behind it and
costs about the same logic, so 1 mW is held back for it. Sum 23.1 + 1.6 +
4.2 - 1.0 = 27.9, taken as 27.0.

M2 takes 248 of the configuration's 279 registers and 208 of the 380
engine-level registers off the free clock. They hold in the workload, at
about 5.7 uW each, 2.6 mW, less the five gates.

The plan adds up to 30.5 mW against the 23.8 mW needed (236.8 mW down to
213.0 mW), so 6.7 mW of margin.

Left out, with the reason:

- The BIST march units and controller (74 registers, 0.81 mW with their
  logic) stay on the free clock. A gate there must open one cycle ahead of
  the march's start, and the saving is under 0.5 mW.
- The combine's stage 1 (480 registers an engine) could register fewer
  terms only by moving the ranking into stage 2. A timing run on release
  1.1's final layout at the slow corner (ideal clocks) gives stage 2 paths
  1.07 ns of slack, against about 2 ns that the ranking takes.
- The distributor's input queue (332 registers, 1.59 mW) was not examined
  for a gate in this respin.

Release 2.0 against release 1.1
-------------------------------

The respin's sign-off of record (``build/signoff/katsura_siso_lp-record5``,
``signoff run signoff/katsura_siso_lp.toml --record`` on layout run r6 of
commit fa05551, ``runs/respin.rst``) gives 202.37 mW at the same corner and
workload, 34.42 mW (14.5%) below release 1.1 and 10.63 mW below the
213.0 mW of the specification. ``make power-breakdown-lp`` splits it in the
same way (its sums agree with the sign-off's figure and groups within
0.01 mW). Both engines are summed in the table by unit.

=============  ========  ========  ========
Category       1.1 (mW)  2.0 (mW)  Change
=============  ========  ========  ========
clock network     20.27     13.58     -6.69
register          66.79     40.86    -25.93
macro             85.38     85.38      0.00
combinational     64.35     62.56     -1.80
total            236.79    202.37    -34.42
=============  ========  ========  ========

=============================  =========  =========  ========  ========  ========
Unit (both engines)            1.1 regs   2.0 regs   1.1 (mW)  2.0 (mW)  Change
=============================  =========  =========  ========  ========  ========
branch metrics, fwd and bwd         2946        450     35.52      6.70    -28.82
branch metrics, acquisition         1446        198      2.58      0.48     -2.09
recursions, fwd and bwd              384        384     19.72     24.05     +4.33
recursions, acquisition              192        192      1.48      1.81     +0.33
combine                             1886       1886     42.21     43.64     +1.43
metric store                         456        456     88.58     89.24     +0.66
configuration                        279        281      1.98      0.42     -1.56
engine top                           380        380      2.20      1.01     -1.19
clock network                          0          0     20.27     13.58     -6.69
lanes                                 75         75      1.10      0.76     -0.33
all other units                     3649       3636     21.17     20.68     -0.49
total                              11693       7938    236.79    202.37    -34.42
=============================  =========  =========  ========  ========  ========

The branch metric units keep 100 and 125 registers an engine: the 80
folded sums, the held products, the anchor, the tag and the valid. The
energy subtraction now sits in the recursions and adds 4.66 mW of their
logic, and 2.09 mW in the combine and the metric store's write data. The
clock network loses 6.69 mW with 3,755 fewer registers, the gated
configuration and the smaller die, which this breakdown cannot separate.

======  ===================================  ===========  ===========
Item    Measure                              Expected mW  Measured mW
======  ===================================  ===========  ===========
M1      folded sums registered                      27.0         24.2
M2      configuration on clock gates                 2.5          2.7
M1-M3   clock network (all three)                4.2+1.0          6.7
Other   lanes and all other units                     --          0.8
Sum                                                 30.5         34.4
======  ===================================  ===========  ===========

M1's measured figure is the change of the branch metric units, the
recursions, the combines and the metric stores (-30.92 + 6.75), and M2's
that of the configuration and the engines' own registers. The expected 27.0
for M1 held 4.2 mW of clock network, which the measured row shows apart.
Each figure comes from the one record run, since no run was made with one
measure alone.

The same RTL on layout r4 (``katsura_siso_lp-record1``, 2982 x 1491 um,
before the test pins moved) gave 202.20 mW: M1 25.7, M2 2.7, clock
network 6.3 and the lanes 1.45 mW. A unit's figure thus moves by up to
about 1 mW from one layout of the same netlist to the next (the
combine's 42.56 against 43.64 mW, the lanes' 1.45 against 0.76 mW), with
its buffers and wires, while the total moved by 0.17 mW.

Release 3.0 against release 2.0
-------------------------------

Release 3.0's sign-off of record (``build/signoff/katsura_siso_sp-record1``,
layout run r2 of ``runs/single_port.rst``, RTL of commit 1c6bc8b, equal to
its first whole sign-off ``katsura_siso_sp-run1``) gives 178.82 mW at the same corner and workload, 23.55 mW (11.6%) below release
2.0 and 9.18 mW below the 188 mW of the specification. ``make
power-breakdown-sp`` splits it with the metric store's parts apart
(``--split-store``); the release 2.0 figures below are the same split of its
final layout, whose sign-off in the clean clone's ``make signoff`` gives
202.37 mW as its run of record does. Both engines are summed.

=============  ========  ========  ========
Category       2.0 (mW)  3.0 (mW)  Change
=============  ========  ========  ========
clock network     13.58     14.91     +1.33
register          40.86     43.22     +2.36
macro             85.38     56.03    -29.35
combinational     62.56     64.65     +2.09
total            202.37    178.82    -23.55
=============  ========  ========  ========

==================================  ========  ========  ========  ========  ========
Unit (both engines)                 2.0 regs  3.0 regs  2.0 (mW)  3.0 (mW)  Change
==================================  ========  ========  ========  ========  ========
metric store macros                        0         0     80.84     51.49    -29.35
metric store logic, 2.0                  456        --      8.40        --     -8.40
store macros' write data logic            --         0        --      4.65     +4.65
store read registers                      --       520        --      2.99     +2.99
store pair multiplexer                    --       198        --      3.27     +3.27
store write buffer                        --       282        --      2.78     +2.78
store products register                   --        64        --      0.74     +0.74
store control                             --        64        --      0.66     +0.66
symbol buffers                          1466      1466      9.04      9.08     +0.04
combine                                 1886      1886     43.64     41.24     -2.39
recursions, all                          576       576     25.86     25.53     -0.33
clock network                              0         0     13.58     14.91     +1.33
all other units                         3554      3587     21.02     21.48     +0.46
total                                   7938      8643    202.37    178.82    -23.55
==================================  ========  ========  ========  ========  ========

The store's macros fall from 80.84 to 51.49 mW. Each pair takes a
128-bit write or read in every cycle of the workload, and ``MEN``, ``WEN``
and ``REN`` are high only for what the pair does. The walk that gives
unnamed cells to a unit puts the write data's logic before the macros
(the entry's last adders and the buffer's multiplexers, about 2,000 cells
an engine) with the macros it drives, 4.65 mW. The store's registers now
hold each macro's read data at its pins (256 an engine, on gated clocks that
open only for a read of their pair), the metrics again after the pair
multiplexer (96), the late products (32) and the write buffer (141, which
rests in the workload: ``make store-stats`` counts no write that waits).
The combine's 2.39 mW less comes with the new layout, within the
movement of a unit's figure from one layout to the next that release 2.0
showed.

=========================================  ===========  ===========
Item                                       Expected mW  Measured mW
=========================================  ===========  ===========
store macros                                     -22.3       -29.35
store registers, multiplexers and buffer            --        +6.69
clock network                                       --        +1.33
other units                                         --        -2.22
Sum                                                 --       -23.55
=========================================  ===========  ===========

The expected macro saving is the architecture's, from the typical
Liberty's energies per access: 313 pJ an engine and cycle on the four 2P
macros against 226 pJ on the two pairs. The architecture left the cost of
the new registers and multiplexers open (a flop clocked in every cycle
costs about 5.5 to 10 uW). Sign-off evaluates the macros' Liberty conditions
from the workload's pin activity instead, which gave 25.75 mW a store
against 40.42 mW for the four 2P macros. The store's own logic grows from
8.40 to 15.09 mW, so the store as a whole draws 22.66 mW less. The figures
come from one sign-off run; no run was made with a part of the change
alone.

Release 4.0 against release 3.0
-------------------------------

Release 4.0 runs release 3.0's schedule at 150 MHz. Its first whole
sign-off (``build/signoff/katsura_siso_hs-run1``, layout run r1 of
``runs/speed_grade.rst``, RTL of commit e50bdd2) and its sign-off of
record (``katsura_siso_hs-record1``, the same GDS) give 217.06 mW at the
same corner and workload, within the specification's 218 mW by 0.94 mW.
The bench's workload run moves 299.2 Msym/s on two engines (149.6 an
engine) against release 3.0's 255.3, so the energy per symbol is 0.7255 nJ
against 0.7004 nJ, 3.6% more. At release 3.0's energy per symbol, 150 MHz
would draw 178.82 x 150 / 128 = 209.56 mW; the columns "3.0 at 150 MHz"
below scale release 3.0's figures so. ``make power-breakdown-hs``
(``--split-store``) splits release 4.0's figure from the record's power
table (run1's gives the same tables); release 3.0's figures are
its record's, from the section above. Both engines are summed.

=============  ========  ===================  ========  ===============
Category       3.0 (mW)  3.0 at 150 MHz (mW)  4.0 (mW)  4.0 less scaled
=============  ========  ===================  ========  ===============
clock network     14.91                17.47     16.67            -0.80
register          43.22                50.65     50.26            -0.39
macro             56.03                65.66     65.64            -0.02
combinational     64.65                75.76     84.50            +8.74
total            178.82               209.56    217.06            +7.50
=============  ========  ===================  ========  ===============

=====================================  ========  ========  ===================  ========  ===============
Unit (both engines)                    3.0 regs  4.0 regs  3.0 at 150 MHz (mW)  4.0 (mW)  4.0 less scaled
=====================================  ========  ========  ===================  ========  ===============
recursions, all                             576       608                29.92     36.21            +6.29
combine                                    1886      1886                48.33     51.12            +2.79
metric store macros and write data            0         0                65.79     65.95            +0.16
store registers, multiplexer, buffer       1128      1128                12.23     11.21            -1.02
symbol buffers                             1466      1466                10.64     10.62            -0.02
clock network                                 0         0                17.47     16.67            -0.80
all other units                            3587      3594                25.17     25.28            +0.11
total                                      8643      8682               209.56    217.06            +7.50
=====================================  ========  ========  ===================  ========  ===============

Release 3.0's store macros (51.49 mW) and their write data's logic (4.65
mW) are one row here, since the breakdown of release 4.0 gives them
together (65.95 mW). The register counts are the power table's, flops and
clock gates with their spares; release 4.0 adds the 32 start flags to the
recursions, loses the acquisition branch metric units' tag register (one an
engine) and has 162 spare flops against 153 on its larger die.

Where the 7.50 mW over the scaled figure go, and what each measure costs:

=================================================  =====
Item                                               mW
=================================================  =====
recursions: synthesis at 6.667 ns, 32 start flags  +6.29
combine: synthesis at 6.667 ns                     +2.79
store logic and clock network (new layout)         -1.82
other units                                        +0.25
Sum                                                +7.50
=================================================  =====

The start flags and the synthesis at the period were not measured apart:
one run (x1) carries both, and run h0 (synthesis at the period without the
flags) had no sign-off power run before the machine was replaced. The
flags toggle only at a window start and hold otherwise, so almost all of
the recursions' 6.29 mW is the faster, larger logic that synthesis maps
for the period (the recursions' logic is the class that the period bound
hardest), with its wires. The combinational category grows by 8.74 mW
over the scaled figure; registers, macros and the clock network stay at
or under their scaled figures.

Power is thus the tightest of release 4.0's targets: 0.94 mW, 0.4%, under
its limit. A later measure that adds logic or flops clocked on every cycle
has no room.
