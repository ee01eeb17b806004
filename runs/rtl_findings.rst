RTL findings from the first simulations and syntheses
=====================================================

These runs changed the RTL before the first placement at two engines.

Back-to-back windows at 257 cycles
----------------------------------

A top-level run of 32 frames of 21,600 symbols at four engines reached
0.9971 beats a cycle (510.5 Msym/s), against one beat a cycle. Each engine
finished a full window every 257 cycles, measured 652 times. The backward
pass left one idle read cycle between windows to load the next window's
start metrics, and because the forward pass into a slot waits until the
backward pass on that slot's previous window has started, the forward passes
slowed to the same pace.

The backward recursion never needs beta\_-1 of a window, so in the cycle of a
window's last backward step the register now loads the next window's start
metrics instead of stepping, and the next backward pass runs in the following
cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - cycles per full window, 48 windows back to back (engine bench)
     - 257
     - 256
   * - 32 frames of 21,600 symbols, four engines
     - 510.5 Msym/s
     - 512.0 Msym/s
   * - latency, free engine (the bench's figure, one more than the count
       between clk edges)
     - 532 cycles
     - 532 cycles

Status after a reset during a BIST request
------------------------------------------

The bench run ``test=resets`` failed: ``rst_n`` pulsed 0 to 18 clk cycles
after the ``BIST_RUN`` Update-DR, while the request was still crossing, left
BIST_STATUS at idle (0) instead of aborted (3). From 19 cycles on it read
aborted. The test access port treated a request that the clk side had not yet
taken as never made. It now reads aborted for a request in flight, a running
march and a request made while the handshake is held in reset, and the
interface specification says so. All ten bench runs then passed.

Cells an engine
---------------

The first synthesis at four engines gave 80,275 cells an engine (the combine
23,700, three add-compare-select units 24,300, three branch metric units
19,700 with 704 registered branch values each, a write queue of 1,536 flops).
These changes followed, each checked bit for bit against the model by the
unit and engine benches and the top-level bench:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells an engine
   * - first synthesis
     - 80,275
   * - combine ranked by all 28 compares of each state, one fewer merge level
     - 75,818
   * - write data straight from the correlator and forward registers, window
       list of 12
     - 75,181
   * - folded branch metrics (each branch adds one per-state sum less E)
     - 68,236
   * - write queue of 8 words below four engines
     - about 66,000

The engine figures are from the engine alone at the slow corner. The level
at two engines then came to 137,203 cells (``outline.rst``).

Not checked here: the offset that the folded combine adds back (A(0) + B(0))
changes no LLR in any test, because the widest sum that the model's stress
windows reach (-1,636) stays short of the 12-bit wrap. Its need rests on the
range argument alone.
