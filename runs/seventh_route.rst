Seventh routed run: the ECO stage in the chain
==============================================

This run took the RTL of commit 0c345da (unchanged up to 247a062) from an
empty build folder to a GDS at 8 threads, with the flow of this commit: the
sixth run's flow, the ECO stage (``make eco``) between detailed route and the
final stage, and the final stage reading the ECO's database. Placement and
the clock tree repeated the sixth run exactly. The whole sign-off then ran
on the final database with ``make signoff`` (``--record``).

Stages
------

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS / TNS, slow (ns)
     - Hold WNS / TNS, fast (ns)
   * - placement
     - -2.865 / -665.7
     - not timed
   * - clock tree, setup and hold repair
     - -2.525 / -495.1
     - -0.614 / -21.4
   * - global route with repair
     - -3.969 / -2,516
     - -0.205 / -6.6
   * - detailed route, extracted (the flow's own)
     - -3.282 / -1,889.5
     - -0.308 / -11.5
   * - ECO sizing, on that extraction
     - -2.009 / -727.0
     - -0.308 / -11.5
   * - final, extracted again after the ECO's route
     - -1.932 / -800.6
     - -0.303 / -11.6

The detailed router went from 36,130 markers to 9,714, 8,877 and 174 in its
four iterations. The antenna check found 175 nets over the ratio,
repair_antennas placed 254 diodes, and the second route ended with 174
markers and 9 nets over the ratio, unchanged over its last five
iterations.

The ECO stage read the routed database's extraction in a session of its own
and resized 1,099 cells by setup repair alone (three passes, no buffers). It
then destroyed the wires of the 2,139 nets on a moved or resized cell and
routed them again. The router cleared every marker, including the 174 that
the detailed route had left (3,833, 102, 7, 0), the antenna repair placed
20 diodes on 14 nets, and the route after it ended with no marker and no
net over the ratio::

   cells moved or resized: 1099; nets to route again: 2139
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   nets without wires: 40
   router markers left: 0

The 40 nets without wires are the pads' own nets, joined by abutment in the
ring. The stage took about 30 minutes at 8 threads.

Sign-off
--------

``make signoff`` ran the whole sign-off on the final database and GDS at 8
threads in 1 hour 49 minutes, most of it in the DRC decks, and then the
project's own checks. The verdict was FAIL::

   SIGNOFF FAIL coot_trx (not signed off): 21 passed; failed: antenna, lvs, clocks;
   open: routing, drc, slack, electrical

The antenna, LVS and clock groups failed only because their pending rows,
from the third and fourth runs, had nothing left under them, and those rows
are now removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth routed run
     - This run
   * - setup, slow
     - -6.02 ns, 2,193 endpoints
     - -1.93 ns, 1,042 endpoints (800.6 ns in all), ``cand_target`` into ``engine_rows``
   * - hold, fast / typical / slow
     - -0.34 ns at fast
     - -0.30 / -0.29 / -0.16 ns, 110 / 57 / 22 endpoints, into the write data of ``u_nbr_rew`` and ``u_syn_0``
   * - slew, slow
     - 106 pins
     - 2 pins, by at most 8 ps
   * - capacitance, fanout
     - 20 pins over 300 fF
     - none over
   * - clocks
     - one clock pin at 266 ps
     - passed; port skew 0.23 ns (core_clk), 0.34 ns (io_clk)
   * - antenna, routing
     - 5 nets; no marker
     - passed; the top-layer tool row alone
   * - IR drop
     - 0.83%
     - 0.86% (10.3 mV) on VDD, 8.3 mV on VSS
   * - power, typical
     - 118 mW
     - 118.9 mW on the workload
   * - LVS
     - not run
     - passed
   * - DRC
     - not run
     - fill density alone: M1Fil.h 1, M2Fil.h 15, M3Fil.h 11, M4Fil.h 12, M5Fil.h 12 windows, and M2.j
   * - coverage
     - 99.54% lines, 98.31% branches
     - 99.56% lines, 98.34% branches
   * - mutants
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20

DRC found none of the third run's router shorts (M2.b) and none of its
NW.b1 markers beside ``u_ctx_enc``. Its 863 markers where the bond pads
meet their I/O cells lie inside the kit's cells and are not counted. The
fill density was addressed after this run by the flow's own metal fill
(runs/fill_density.rst), on which sign-off's drc has not run.

The project's own checks on the final database: scan shift passed (four
chains of 3,414 and 3,415 flops, a 256-bit pattern at 25 MHz), four-state
passed, skip latency passed (at most 8 cycles, 6 without contention), and
the chip targets failed on utilization alone::

   FAIL utilisation      58.2% cells and SRAMs over the core less the corner (band 50 to 58%);
                         cells alone over the core less SRAMs and corner 47.8%

The corner was empty of cells and of Metal1 to Metal5 in the database and
the GDS, and the pads stood as planned.

Clock tree
----------

The core_clk tree reaches its registers between 1.88 and 3.84 ns at the
slow corner. Its branches have the same depth (12 buffers from the pad to
each of ``cand_target[20]`` and ``engine_rows[48]``), but the branch to the
first drives 0.27 pF at its third level against 0.09 pF, and the worst
setup path lost 0.86 ns to that difference. A tree balanced by delay, not
by level, is open.

Not read on this run: the port paths with the flow's own extraction, since
sign-off's slack group passed every port path.
