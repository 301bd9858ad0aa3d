r07: first pass through clock tree and routing
================================================

The placed database of r05 (RTL at commit eddfd6a, frozen) was taken through
the clock tree (``make cts``) and global routing (``make grt``) at 8 threads,
and into detailed routing (``make route``) at 14. Detailed routing did not
finish in the time of the run: its first pass left 48,156 markers, and the
second pass had brought them to 36,762 when it was stopped two fifths of the
way through. Fill, GDS and the whole sign-off run were therefore not
reached. The sign-off checks that
need no routing were run on the clock-tree database (``-D stage=4_cts``).

Clock tree
----------

The stock tree builder put the 590 clock gates on a tree of their own, apart
from the 5,266 free flops, and balanced the two only coarsely. Before repair,
setup read -138 ps at the gates' enables (``u_sq_state.queue[2].u_gate_tail``),
because a gate's clock arrived well before the launch flops of its enable.

The gates and the 21 SRAM clock pins are therefore taken off the clock net
before the tree is built and hung on the nearest leaves of the register tree
afterwards (``flow/pre_cts.tcl``, ``flow/hang_clock_pins.tcl``). With the
gates on the leaves, gated flops came a gate delay (80 ps at SS) after the
free ones, and hold repair stalled with the worst path at -127 ps. The free flops of each leaf now
sit behind a BUFx2 of their own and the gates are swapped to LVT, so both kinds
are one cell below the leaf:

.. list-table:: Clock arrival at 4_cts, wires estimated on M5 (``scripts/check_clock.tcl``)
   :header-rows: 1

   * - Corner
     - Sinks
     - Free (ps)
     - Gated (ps)
     - SRAM (ps)
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 15,741
     - 378.6 to 515.4
     - 377.0 to 522.1
     - 376.0 to 482.1
     - 522.1 (limit 350)
     - 146.2 (limit 80)
   * - FF
     - 15,741
     - 239.9 to 340.2
     - 238.2 to 346.9
     - 244.5 to 342.3
     - 346.9
     - 108.7

Gated and free flops now spread alike. What remains is the register tree's
own skew (137 ps at SS among the free flops alone) and its depth: the root
buffer stands at the centre of the free flops, fed from the southwest pin over
two long-wire buffers (126 ps at SS before the first branch), and seven levels
follow. The tree covers only the regions of the free flops, so a gate can lie
89 um from its leaf.

Setup repair after the tree reached +0.04 ps (flow's own estimate). Hold
repair took TNS from -69.0 ns to -10.5 ns in 2,550 iterations and then added
buffers without gaining slack, and neither ``-max_passes`` nor
``-max_iterations`` stopped it. The flow therefore repairs no hold after the
tree, and the flow's repair after global routing is left out too
(``SKIP_INCREMENTAL_REPAIR``), since it runs the same hold repair. Hold is the
ECO's work, after the tree is rebuilt.

The run that ended in the stalled hold repair was stopped, and ``4_cts.odb``
was made from the snapshot that ``flow/post_cts.tcl`` writes after setup repair
(``4_1_setup.odb``), by that script's remaining steps (legalization,
``global_connect``). The committed script now stops before hold repair, so
``make cts`` repeats these steps. Whether it gives the same database at 8
threads was not checked.

Timing
------

Timing below is in function mode at SS and FF together, with 5% derates and
33 ps setup and 8 ps hold uncertainty. At the clock tree, wires were estimated
from placement (clock wires on M5); at global route, from the routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold endpoints failing
   * - 4_cts, flow's own estimate after setup repair
     - +0.04
     - 0
     - -67.5
     - 7,430 (``scan_en`` free, so shift paths too)
   * - 4_cts, function mode (``scan_en`` = 0)
     - -47.7
     - -620
     - -95.4
     - 3,217
   * - 5_1_grt, flow's report
     - -338.4
     - -227,610
     - -153.0
     -

At global route the worst setup path starts at a flop behind
``u_sq_state.queue[6].u_gate_attributes``. That gate drives 20 flops over
49.5 fF with no buffer, so its output slew is 166 ps and reaches 336 ps at the
flops, whose clock to output then takes 231 ps. The tree builder never saw the
gated nets, since the gates were off the clock net, and nothing buffers them
afterwards. Data nets also break the 320 ps slew limit (worst 473 ps), because
the flow's repair after global routing is left out.

Routing
-------

Global routing ended with no overflow after 16 extra iterations: 1,242,623 um
of wire, 30.1% of the capacity, 42.8% on M2 and 41.6% on M3. Pin access alone
took 10 minutes at 8 threads.

The first pass of detailed routing took 37 minutes at 14 threads and 37 GB,
and left 48,156 markers, most of them on M2:

.. list-table::
   :header-rows: 1

   * - Marker
     - M2
     - M3
     - M4
     - other
   * - eolKeepOut
     - 13,338
     - 2,245
     - 1,977
     - 151
   * - Recheck
     - 7,071
     - 4,699
     - 1,204
     - 531
   * - Short
     - 4,783
     - 1,413
     - 831
     - 746
   * - EOL
     - 2,731
     - 698
     - 408
     - 24
   * - Metal Spacing
     - 1,116
     - 2,491
     - 486
     - 284
   * - cut spacing (V3 to V6)
     -
     -
     -
     - 939

Sign-off checks on the clock-tree database
------------------------------------------

``signoff run signoff/nqe.toml -D stage=4_cts --only
size,gatesim,equiv,rtl,structure,crossings,placement,macros,grid``, and
``--only coverage`` on the RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size
     - pass, 89,715 cells in the synthesized netlist
   * - placement, macros, grid
     - pass; 55.2% of the core, die 51,911 um2
   * - structure
     - pass, with 214 constant outputs and 33 unread inputs listed under
       ``[[allow]]`` from the interface's packet formats
   * - equiv
     - pass (``scan_en`` and ``scan_mode`` at 0)
   * - crossings
     - pass
   * - gatesim, rtl
     - pass: the ten runs on the synthesized and the clock-tree netlists from
       three random starts and from all ones (20 items); the netlist matches
       the RTL
   * - coverage
     - pass, 99.8% of lines and 99.5% of branches

The project's own checks on the clock-tree netlist: ``scripts/scan_shift.py``
traced 16 chains of 982 or 983 flops (15,718 in all) and shifted a 64-bit
pattern through each; ``scripts/reset_check.py`` found none of the 10 control
outputs unknown in reset or in the 20 cycles after it. ``scripts/check_vt.tcl``
on the global-route database counted 225 SLVT cells of 92,086 (0.2%), 30,739
LVT and 61,122 RVT.

Misses so far
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Figure
   * - setup
     - 1 check
     - -338.4 ps, TNS -227,610 ps at global route
   * - hold
     - 1 check
     - -153.0 ps at global route; 3,217 endpoints in function mode at the tree
   * - electrical
     - 1 check
     - data-net slew 473 ps against 320 ps; gate output nets up to 336 ps
   * - clock
     - 2 own items
     - insertion 522 ps at SS, skew 146 ps at SS (limits 350 and 80)
   * - DRC (router)
     - 1 check
     - 48,156 markers after the first detailed-routing pass
   * - DRC (deck), LVS, IR, power, antenna
     - not run
     - no routed database or GDS yet

Each stands in ``signoff/pending``.

Next
----

The tree is to be built over every flop: the gated flops join the clock net
for the tree builder, and afterwards each gate takes the place of the leaf
buffer that drives most of its flops, so that its net is a leaf net. The trunk
from the southwest pin to the root is to follow the plan's budget. The scan
chains are to be stitched in the order of the clock leaves, so that a shift
path rarely crosses leaves. Global routing is to be judged again with more
room on M2, where the first detailed pass left most of its markers, before
detailed routing is started, and the flow's repair after global routing put
back once hold no longer stalls.
