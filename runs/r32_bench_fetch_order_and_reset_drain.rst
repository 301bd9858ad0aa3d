r32: bench checks for the fetch order and for SQ drains after a reset
=====================================================================

Commit d370c77 adds two checks to the bench and two seeded RTL faults that
they catch. The RTL, the flow and the databases are unchanged.

- ``latency`` run, fetch-order phase: with ``pcie_tx_ready`` low, SQs 3 to
  8 are rung one at a time, 16 cycles apart, then SQ 1, two entries each.
  The entry reads must leave for SQs 3, 4, 5, 6, 7, 8 and 1 in that order
  (doc/interface.rst, Entry flow: round robin in queue order).
- ``reset`` run: all 16 queue pairs are disabled at the end, after the
  traffic that follows the reset. Every SQ must report its drain,
  including the SQs that had commands in flight at the reset.

Seeded faults
-------------

``make bench-faults`` on d370c77's tree, 60 s:

.. code-block:: text

   caught fetch_lowest_queue_first: BENCH FAIL cycle 3338: fetch order: read 5 is for SQ 1, round robin in queue order expects SQ 7
   caught sq_command_count_kept_over_reset: BENCH FAIL cycle 3854: SQ 0 drained but no event reported
   all 2 bench fault cases caught

With the fetch fault the reads leave for SQs 3, 4, 5, 6, 1, 7 and 8: the
engine holds four reads while ``pcie_tx_ready`` is low, and then picks the
lowest eligible SQ. With the command-count fault, 15 SQs report no drain
event; at the reset 35 commands from 15 SQs and 15 reads were in flight.
The script was also run on two bad cases, a comment change and a case with
no run line: it reported both missed and exited 1. With no cases it fails.

Function checks
---------------

``signoff run signoff/nqe.toml --only lock,design,bench,mutants,coverage``
on d370c77's tree (4.5 minutes):

.. code-block:: text

   PASS  bench        13 of 13 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 270 s

Mutants: 29 of 30 caught over all modules (96.7%) and 18 of 20 in control
logic (90%), with the three survivors listed in r06. Coverage: 992 of 994
lines (99.8%) and 423 of 425 branches (99.5%). The bench figures are
unchanged: 2.82 cycles per command, doorbell latency 7 cycles, completion
latency 8 cycles.

``make eco-test`` passes: the coalescing-disable test fails on the frozen
RTL (5 BENCH FAIL lines) and passes on the patched RTL. Each of the ten
runs of the patched tree's bench also passes.

CI rehearsal
------------

``.ci/run`` in a fresh clone of commit 40fa278, with an empty HOME and
nothing else running: 8 steps passed, 0 failed, in 836 s. The seeded RTL
faults step took 43 s and caught both cases; the function checks took
259 s beside the flow.

Not run
-------

Gate-level simulation of the new bench was not run. It needs the synthesis
netlist and the final netlist, and r29's and r31's build folders are no
longer on the machine; rebuilding them is the five-hour flow. The RTL is
unchanged, so the netlists would be those that passed gate-level simulation
with the earlier bench in r29 and r31.
