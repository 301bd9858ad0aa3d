r01 and r02: trial synthesis and the choice of QUEUE_PAIRS
=========================================================

The full RTL was synthesized with the project's flow settings (Yosys through
the ORFS synthesis step, slow-corner Liberty, LVT and RVT cells, SLVT held back
for repair, DFFHQx4 barred) at QUEUE_PAIRS = 64 and again at 40. Clock gates
were still the behavioural wrapper in both runs, so each gate counts as a
latch and an AND cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - QUEUE_PAIRS = 64
     - QUEUE_PAIRS = 40
   * - cells
     - 112,441
     - 84,100
   * - of which BUFx2 from mapping
     - 10,256
     - 7,623
   * - flops
     - 18,526
     - 14,542
   * - clock gate latches
     - 680
     - 428
   * - area with macros (um2)
     - 28,242
     - 24,695
   * - macro area (um2)
     - 14,233
     - 14,233

From synth_stat.txt of each run::

   112441 2.82E+04 cells          (QUEUE_PAIRS = 64)
    84100 2.47E+04 cells          (QUEUE_PAIRS = 40)

A queue pair costs about 1,180 cells, and the part that does not scale with
the queue count is about 36,900 cells, so no setting in the accepted range of
40 to 64 comes near the estimate of 50,000 cells. QUEUE_PAIRS is set to 40,
the nearest. Most of the difference from the estimate lies in the per-queue
state that the requirements keep in flops (pointers, occupancy, slot valid
bits, CQ free counts, vector mask and pending bits) and the 64-way and 40-way
selects that read it every cycle. Nothing was padded or cut to move the count.

Not checked in these runs: timing, placement, and the cell count after the
mapping buffers are removed at the floorplan.
