r24: the ECO's proof on r23's database
======================================

The coalescing-disable ECO ran on r23's signed-off routed database with
three changes against r21:

- The RTL patch joins the disable bit to each vector's own interrupt term,
  ``counted[v] && (count_reached || disabled_now[v])``, instead of ORing a
  45-way ``counted_disabled`` into the shared count compare. Only the
  counted vector's term reads ``count_reached``, so the next states are the
  same; ``make eco-test`` still fails the new test on the frozen RTL (5
  BENCH FAIL lines) and passes it on the patched RTL.
- The patch proves its result (``flow/eco/prove.tcl``): both netlists go
  into one combinational miter, with ports, block outputs and paired flop
  states as shared inputs, which Yosys turns into an AIG and ABC's
  ``&fraig`` reduces. An endpoint not proven equal counts as differing and
  gets its cone copied in the next attempt; a shared net not proven equal
  to the net it serves for is barred.
- The substitution search stops after 4,000 flipped nets instead of 900
  seconds.

All trials used seed 1 and the same synthesis of the patched RTL.

.. list-table::
   :header-rows: 1

   * - Trial
     - Search
     - Cells added, removed (share of 93,841)
     - Fresh patterns
     - Proof
   * - ``make eco``, attempt 1 (900 s bound, idle machine)
     - 79 substitutions mend 779 of 779 endpoints, 2,363 flips, 722 s
     - 883, 77 (1.02%)
     - pass
     - 136 of 21,476 endpoints not proven
   * - ``make eco``, attempt 2, the 136 endpoints' cones copied
     - as attempt 1
     - 1,336, 360 (1.81%)
     - not reached
     - not reached: the global route in the room was still in FastRoute's maze routing (``global_route -end_incremental``) after 26 minutes and was stopped
   * - scratch, 900 s bound, beside the sign-off runs
     - 13 substitutions mend 187 endpoints in 901 s; 592 endpoints copied
     - 2,425, 1,167 (3.83%)
     - not reached
     - not reached: its global route had not ended after 5 minutes and was stopped
   * - scratch, 4,000-flip bound
     - as attempt 1 (79 substitutions)
     - 883, 77 (1.02%)
     - pass
     - the same 136 endpoints not proven, 156 s
   * - scratch, 4,000-flip bound, the 136 cones copied, no global route
     - as attempt 1
     - 1,336, 360 (1.81%)
     - pass
     - 15 timer endpoints of 8 vectors not proven, and 20 shared nets of the copies not proven equal to the nets they serve for
   * - scratch, as the last, with those 20 shared nets barred
     - as attempt 1
     - 1,368, 378 (1.86%)
     - pass
     - every endpoint proven equal; 4 shared nets not proven equal to the nets they serve for, which leaves every endpoint right

The 136 endpoints are the count, timer and pending bits of vectors 0, 2,
10, 12, 16, 27, 34 and 40 (17 each). With ``scan_mode`` held at 0, Yosys's
``sat`` on the cone of ``u_coalescer.pending[0]`` found this
counterexample: a packet clearing vector 0's bit (``vector_write`` 1,
``context_queue`` 0, ``context_value[0]`` 0) in the cycle that an entry of
vector 0 is counted (``sent_valid`` 1, ``sent_vector`` 0), with a count of
86 against a threshold of 87 and the bit clear. The patched netlist keeps
``pending[0]`` at 0; the patched database sets it. On random states, a packet
for one vector in the cycle that the same vector counts is about 1 pattern
in 16,000 (a write bit and a 6-bit vector match on each side), so
substitutions that agree on every pattern drawn can still differ there, and
the fresh-pattern check passes them. This is the cause of
r21's 51 registers that sign-off's equivalence check found: the proof now
stops such a patch before its route.

The three scratch trials with the 4,000-flip bound are the attempts that
``make eco`` makes in turn (the last two with the global route left out, to
reach the proof sooner): the first proof's endpoints are copied, the second
proof finds 20 shared nets of those copies wrong (timer decodes), and with
them barred the third proof passes at 1.86% of the cells, under the 2%
bound. The 15 timer endpoints of the second trial were among the 136
already copied; their copies had shared the wrong nets.

Copying the unproven endpoints' cones puts about 1,370 new cells into the
kept room (12 x 32 um east of the MSI-X macros). The incremental global
route of ``make eco``'s second attempt was still removing overflow there
when it was stopped after 26 minutes. A separate ``global_route
-allow_congestion -congestion_iterations 30`` at 4 threads on the third
trial's proven database routed its 2,576 unrouted nets in 16 minutes and
ended with no overflow on any layer, so the route is slow in the crowded
room, not blocked. No ECO database was routed on r23 in the time left, so the
ECO's sign-off did not run; its last verdict is r21's.

The search with a 900 s bound depended on the machine's load: beside the
sign-off runs it ran five times slower and stopped after 13 substitutions.
The bound is now the count of flipped nets, at which the search ends at the
same point on any load; with it the scratch trial repeated attempt 1's 79
substitutions and 883 cells.
