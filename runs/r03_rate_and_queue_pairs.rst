r03: workload rate against QUEUE_PAIRS
======================================

The workload run of the testbench (all queues active, host read latency 300
cycles, back-end turnaround 300 cycles, an interrupt per completion, a doorbell
per four entries, 52 commands per queue) was run on the RTL at three queue
counts. The bench constant and the RTL parameter were changed together in
scratch copies for 44 and 48.

.. list-table::
   :header-rows: 1

   * - QUEUE_PAIRS
     - seed 1
     - seed 2
     - seed 3
     - outbound occupancy
   * - 40
     - 3.02
     -
     -
     - 78.6%
   * - 44
     - 2.83
     - 2.79
     - 2.80
     - 84%
   * - 48
     - 2.61
     - 2.61
     - 2.63
     - 90%

Lines from the run logs::

   FIGURE cycles_per_command 3.02     (QUEUE_PAIRS = 40)
   FIGURE cycles_per_command 2.83     (QUEUE_PAIRS = 44, seed 1)
   FIGURE cycles_per_command 2.61     (QUEUE_PAIRS = 48, seed 1)

At 40 queue pairs the rate misses the specification's one command every three
cycles. Each queue has four prefetch slots and one read open at a time, so it
must fetch 300 / (3 x QUEUE_PAIRS) entries per read on average: 2.5 at 40,
which is as many as the slots free up while the read is out. The plan's bound
on host read latency (3 n QUEUE_PAIRS, with n entries per read) gives the same
result.

QUEUE_PAIRS is set to 44, the smallest count that holds the rate with margin
(7%), and so the one nearest the 50,000-cell estimate that meets the
requirement. The cell count at 44 is taken from the next synthesis.

Not run here: seeds other than 1 to 3, and host latencies other than 300
cycles.
