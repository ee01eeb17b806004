Share of clamped LLRs
=====================

For the decoder's designers, ``model/clamp_share.py`` measures how many
LLRs reach the clamp value of 31. It runs the bit-exact reference model on
random 8PSK through the testbench's workload channel and counts the clamped
LLRs with the reason for each. It takes about 12 s:

::

   python3 model/clamp_share.py

The channel is that of ``test=workload``: taps 0.92 + 0.12j and
0.38 - 0.22j, amplitude 40, LLR scale 24, with the taps and energy table
quantized as the testbench's channel settings do, and noise drawn as the
testbench draws it (a sum of twelve uniform values). The generator is
Python's, seeded per point, so the symbols are not those of a bench run.
Each point is one frame of 21,600 symbols (64,800 LLRs).

::

   clamp_share: taps (59, 8) (24, -14), energy (29, 18, 6, 0, 3, 14, 26, 32), scale 24, 21600 symbols a point, seed 1

    Es/N0    LLRs  clamped  unopposed  large gap  one state  adjacent   wrong  bit errors    clamped at 256 Msym/s
      4 dB   64800   56.35%     56.35%      0.00%      1.11%    95.97%   5.75%      17.05%              433 M LLR/s
      6 dB   64800   56.50%     56.50%      0.00%      0.60%    96.95%   2.38%      12.45%              434 M LLR/s
      8 dB   64800   56.51%     56.51%      0.00%      0.23%    98.10%   0.61%       8.45%              434 M LLR/s
     10 dB   64800   56.39%     56.39%      0.00%      0.11%    99.29%   0.07%       4.90%              433 M LLR/s

``unopposed`` counts LLRs clamped because none of the three other kept
paths differs from the best path in that bit, and ``large gap`` those
clamped because the scaled gap reached 31. ``one state`` and ``adjacent``
are shares of symbols: all four kept paths end in one state, or in the best
path's state and its two neighbouring points. ``wrong`` is the share of
clamped LLRs whose sign contradicts the sent bit.

The share is 56.4% at every SNR, and every clamp is unopposed. It does not
fall with the SNR, because the kept paths nearly always end in the best
state or a neighbouring point, whose Gray labels differ from the best one's
in a single bit. The other bits then have no listed competitor. The four
kept paths rarely share one state (1.1% of symbols at 4 dB), so the
explanation given so far, that they often share one destination, does not
hold. At 256 Msym/s the block gives 768 M LLRs/s, of which 433 M are
clamped, and at 4 dB 5.75% of those carry the wrong sign.

A second run with ``--scale 64`` gave the same clamp shares. Only 3 LLRs of
the 64,800 at 4 dB were clamped by their gap.

.. list-table::
   :header-rows: 1

   * - Es/N0
     - Clamped, scale 24
     - Clamped, scale 64
   * - 4 dB
     - 56.35% (36,517)
     - 56.36% (36,520)
   * - 6 dB
     - 56.50%
     - 56.50%
   * - 8 dB
     - 56.51%
     - 56.51%
   * - 10 dB
     - 56.39%
     - 56.39%

Clamp for the decoder
---------------------

Release 1.1 (the first ECO) makes the magnitude of an unopposed LLR a
register, LLR_CLAMP, which resets to 31. The option ``--recommend`` gives
the value that the measured sign errors imply. It runs each point a second
time with a clamp of 0, so that the LLRs that change are exactly the
unopposed ones, and counts the share p of those whose sign contradicts the
sent bit. A bit that is wrong with probability p is worth ln((1-p)/p)
nats. One LLR step is 64/scale units of the branch metric, and one metric
unit is A/sigma^2 nats (A the amplitude of 40, sigma^2 the noise variance
per dimension in input steps), because the branch metric is the correlation
with the expected signal less half its energy, divided by A. The script
takes the metric unit from a least-squares fit of the model's branch
metrics to the channel's log-likelihood over 2,000 symbols a point, which
agrees with A/sigma^2 within 0.5%. The run takes about 40 s:

::

   python3 model/clamp_share.py --recommend

::

    Es/N0  unopposed   wrong  metric unit  A/sigma^2  LLR unit  ln((1-p)/p)  clamp  setting
      4 dB     56.35%   5.75%   0.1187 nat 0.1192 nat 0.317 nat     2.80 nat   8.83        9
      6 dB     56.50%   2.38%   0.1882 nat 0.1889 nat 0.502 nat     3.71 nat   7.40        7
      8 dB     56.51%   0.61%   0.2981 nat 0.2994 nat 0.795 nat     5.09 nat   6.40        6
     10 dB     56.39%   0.07%   0.4724 nat 0.4746 nat 1.260 nat     7.25 nat   5.75        6

.. list-table::
   :header-rows: 1

   * - Es/N0
     - Unopposed LLRs
     - Wrong sign among them
     - Clamp in LLR steps
     - LLR_CLAMP setting
   * - 4 dB
     - 56.35%
     - 5.75%
     - 8.83
     - 9
   * - 6 dB
     - 56.50%
     - 2.38%
     - 7.40
     - 7
   * - 8 dB
     - 56.51%
     - 0.61%
     - 6.40
     - 6
   * - 10 dB
     - 56.39%
     - 0.07%
     - 5.75
     - 6

The implied clamp falls as the SNR rises, because the nats of one LLR step
grow 4.0 times from 4 dB to 10 dB, and ln((1-p)/p) only 2.6 times. Every
setting is far below the 31 of release 1.0. The values hold for an LLR scale of 24,
and the clamp in LLR steps grows in proportion to the scale.

Not run: other channels and LLR scales than these two, and any check of
the figures on the RTL or a netlist. The model is the specification's
arithmetic, and the testbench holds the RTL to it, but these counts come
from the model alone. The decoder's error rate with the recommended clamps
was not simulated, so the settings match the LLRs' own reliability but are
not shown to be the best for the decoder.
