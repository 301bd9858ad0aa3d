r06: function checks on the final RTL
=====================================

`signoff run signoff/nqe.toml --only lock,design,bench,mutants` ran in a
clean clone of commit eddfd6a through the CI script, beside the flow.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench, ten runs
     - pass, 7.6 s of simulation
   * - cycles per command (workload)
     - 2.82 (goal at most 3)
   * - doorbell latency
     - 7 cycles (goal at most 8)
   * - completion latency
     - 8 cycles (goal at most 9)
   * - mutants, all modules
     - 29 of 30 caught, 96.7% (at least 85%)
   * - mutants, control logic
     - 18 of 20 caught, 90% (at least 70%)

The first mutant run, on the bench as first written, caught 23 of 30 and
failed. The bench was then extended (small CQs on every queue, every vector,
high address bits, every queue disabled with work outstanding, CQ drains held
behind `pcie_tx`, a doorbell sweep) and catches every mutant of that draw.

Survivors of the final draw, each with the reason no test reaches it:

- `u_rx.later_good` with `beat_sop` stuck at 0: it differs only when a packet
  starts before the previous one ended, which the interface forbids.
- `u_arbiter.ahead_mask` losing its reset: it moves only where round robin
  starts after a reset, which the specification leaves open.
- the reset value of `u_cq_state.add_valid`: it adds slots only to a CQ that
  reset has just disabled, and an enable reloads the count.

Not run here: coverage (required from RTL freeze) and gate-level simulation.
