Clock tree design trials
========================

These trials ran the tree and global route stages on the sixteenth run's
placement (``3_place.odb`` of runs/sixteenth_route.rst), in a scratch build
folder at 8 threads, to judge a core_clk tree of our own against the stock
builder's tree before a full run. The combined trial with the ctx_select
fence ran from the sixteenth run's floorplan at 6 threads. Arrivals are the
late ones at slow and the early ones at fast, on the placement's wire
estimate at the tree stage and on the global route's wires after it, read
by a probe session of the same kind as ``scripts/checks/clock_tree.py``.

Designs
-------

The stock tree is the builder's, with a buffer every 300 um on its trunk and
the flow's balancing chains (runs/clock_balance_trials.rst). The first
design had a trunk with a buffer every 300 um (eight buffers), an H-tree of
six levels whose first branch ran east and west, and 64 taps at the centres
of an 8 x 8 grid. Its taps inside an SRAM were moved off by legalisation.
The second design, the one that the flow keeps, has a trunk with a buffer
every 600 um at most (five), an H-tree of four levels whose first branch
runs north and south along a column that crosses no SRAM, and taps at the
centres of their sinks (doc/plan.rst, Clock trees).

.. list-table::
   :header-rows: 1

   * - core_clk sinks
     - Stock tree
     - First design
     - Second design
   * - tree stage, slow, min to max
     - 3.689 to 4.204 ns (0.515)
     - 4.264 to 4.694 ns (0.429)
     - 4.092 to 4.508 ns (0.417)
   * - tree stage, fast
     - 0.358 ns
     - 0.193 ns
     - 0.186 ns
   * - global route, slow, min to max
     - 2.966 to 4.214 ns (1.248)
     - 3.981 to 4.702 ns (0.722)
     - 3.603 to 4.200 ns (0.598)
   * - global route, slow, 1st to 99th percentile
     - 0.725 ns
     - 0.593 ns
     - 0.460 ns
   * - global route, fast, min to max
     - 0.695 ns
     - 0.363 ns
     - 0.281 ns
   * - global route less estimate, sink to sink, slow
     - mean -0.515, sd 0.184 ns
     - mean -0.290, sd 0.118 ns
     - mean -0.467, sd 0.084 ns
   * - balancing buffers on core_clk
     - about 1,400
     - 767
     - 805
   * - setup after the tree (hold repair line)
     - +0.068 ns
     - +0.004 ns
     - +0.074 ns
   * - setup at global route
     - -1.221 ns, TNS -174.8 ns
     - -1.082 ns, TNS -222.6 ns
     - -1.369 ns, TNS -151.9 ns
   * - hold at global route, fast
     - -0.164 ns
     - +0.070 ns
     - -0.084 ns

The designed trees halve the spread on the global route's wires, and their
estimate follows the global route with about half the scatter. Neither meets
the budget of 0.35 ns at slow and 0.25 ns at fast.

Where the balance is lost
-------------------------

A probe read the arrival at each trunk, H-tree and tap buffer on both sets
of wires. In the first design the offset between the estimate and the global
route was -0.30 to -0.35 ns at nearly every node, and -0.07 to -0.12 ns below
``clock_htree_2_0_0``, the south branch of the west level-1 node. That branch
runs from y = 1,470 to 915 um at x = 913 um, across ``u_nbr_orig`` and
``u_nbr_rew``, and the router took it round them: the level-1 net was
2,138 um long against 1,117 um drawn. The whole southwest quadrant came out
0.2 to 0.3 ns late, and the sixteen taps under it were the latest sinks.
Several level-5 nets ran 700 to 1,760 um against 280 um drawn, where a leaf
point fell inside an SRAM and its tap was moved round it. The second design
turned the first branch north and south, along x = 1,477 um, and put the taps
at the centre of their sinks.

In the second design the south half still came out about 0.14 ns later than
the north against the estimate (offsets of -0.35 to -0.42 ns below
``clock_htree_1_0_0`` and -0.45 to -0.58 ns below ``clock_htree_1_0_4``). The
centre's net was 1,490 um long against 1,117 um drawn, and the south half
holds five of the nine SRAMs and the decoder, whose region is the most
crowded. The worst path at global route ran from the south half (launch
4.049 ns) into the north (capture 3.365 ns), which is why its setup read
worse than the stock tree's although the spread was half.

Fence for ctx_select
--------------------

A placement fence for the decoder's ctx_select beside the engine rows
(doc/plan.rst, Rows) was judged at global route with the stock tree
(4 threads) and then with the second design (6 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Sixteenth run
     - Fence, stock tree
     - Fence, second design
   * - placed, after repair
     - +0.162 ns
     - +0.012 ns
     - +0.012 ns
   * - after the tree
     - +0.068 ns
     - -0.086 ns
     - -0.063 ns
   * - global route
     - -1.221 ns, TNS -174.8 ns
     - -0.605 ns, TNS -12.8 ns
     - -0.512 ns, TNS -10.8 ns
   * - hold at global route, fast
     - -0.164 ns
     - -0.043 ns
     - +0.098 ns

``ctx_select_sixteenth.png`` shows the decoder's ctx_select (magenta) and
its engine rows (green) on the sixteenth run's placement, 72% of it north of
rows B and B', and ``ctx_select_seventeenth.png`` the same on the fenced
placement of the seventeenth run (``flow/select_picture.tcl`` and
``scripts/select_picture.py``). On the sixteenth run the worst paths' gap
from the placement's estimate to the global route was 1.57 ns on average,
0.84 ns of it from one net of 412 um half-perimeter routed 1,310 um long
round the barrier; with the fence that gap was 0.69 ns and no detoured net
was left.

The second design with the fence beat the sixteenth run's global route, so
both went into the flow and into a full run.

Balancing the taps after routing
--------------------------------

On the seventeenth run's final database the sinks that the ECO leaves alone
still spread 0.605 ns at slow and 0.298 ns at fast, and the detailed route
had moved the southwest quarter about 0.15 ns later than the north
(runs/seventeenth_route.rst). Two trials balanced the taps themselves, each
putting chains of ``sg13g2_buf_2`` in front of the taps whose sinks' median
came early, for 80% of the lead at 0.15 ns a buffer.

On the global route's wires (a probe session at 3 threads on the second
design's global route) the trial did not run to a result. ``insert_buffer``
crashed in the detailed placer's macro check when no legalisation had run in
the session, stopped on EST-0104 after one had, and then on DPL-0036 with the
fillers in place. A fresh global route in that session also read other wires
than the stage had (sinks 3.61 to 4.40 ns against 3.60 to 4.20 ns), so its
figures would not have been the stage's.

On the extracted wires, as a step of the ECO ahead of the useful skew (a
trial of the seventeenth run's routed database at 8 threads, with the flow's
final stage and ``scripts/checks/clock_tree.py`` after it), 107 buffers went
in front of the taps, to a target of 3.867 ns:

.. list-table::
   :header-rows: 1

   * - Final database, the flow's extraction
     - Seventeenth run
     - Taps balanced in the ECO
   * - core_clk skew, slow, sinks that the ECO leaves alone
     - 0.605 ns
     - 0.479 ns
   * - the same at fast
     - 0.298 ns
     - 0.195 ns
   * - insertion, latest sink at slow
     - 4.231 ns
     - 4.192 ns
   * - setup at slow
     - +0.049 ns
     - -0.073 ns (TNS -0.2 ns)
   * - hold at fast
     - +0.100 ns
     - +0.061 ns

The fast corner came within its budget and the slow corner did not. Setup
was lost because the ECO's own steps, which read a new buffer's delay from
its pins' load alone, ran against taps whose extracted wires had just
changed. Sign-off was not run on this trial. The flow now balances the
tree in the ECO in two rounds, each extracted again before the next step
(runs/twentysecond_route.rst).
