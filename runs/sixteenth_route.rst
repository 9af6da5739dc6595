Sixteenth run: hold-repair delay cells off the failing paths
============================================================

The sixteenth run is ``make signoff NUM_CORES=12`` in a clean clone of
commit 9c49b3c, from an empty build folder. One ``make`` ran from 14:40
through the GDS (16:46). During its detailed route the clone was moved forward to
commit 771c038, which changes only ``flow/eco.tcl``, ``flow/eco_procs.tcl``,
``flow/eco_shift_hold.tcl`` and the plan, none of which a stage before the
ECO reads. ``make`` takes each stage's digest when it reaches the stage, so
the ECO and every later stage ran on the files of 771c038, and every stage
before them on files that are the same in both commits. The run is
therefore that of commit 771c038 from an empty build folder.

Its sign-off failed the slack group only because the pending row for slack
had nothing left under it (every timing item passed). That ``make`` was
stopped at 16:55, seven minutes into sign-off, the row was removed in commit
61372e9, and ``make signoff NUM_CORES=12`` was started again in the same
clone and build folder at that commit. It found every stage up to date and
ran sign-off and the project's checks alone, from 16:55 to 18:55 (DRC 117
minutes). The sign-off figures below and runs/signoff.csv are from that
second sign-off.

Every stage up to the detailed route came out as the fourteenth run's
(runs/fourteenth_route.rst), which came out as the twelfth run's: ``cmp``
finds the placement and routed databases the same files. Its stage figures
are those of the twelfth run: +0.162 ns placed, +0.068 ns after the tree,
-1.221 ns at global route (overflow 4), -0.980 ns routed and extracted. The
detailed route ended at 15:55, the ECO at 16:33 and the final stage at 16:34.

ECO
---

As the fifteenth run's ECO (runs/fifteenth_route.rst), with one more step
before the hold repair: delay cells from the hold repair of the earlier
stages whose output has under 0.1 ns of setup slack at slow become
``sg13g2_buf_2`` where hold keeps 0.1 ns without them, in the functional
mode, in the scan paths within one clock and in shift mode's paths between
clocks (doc/plan.rst, Clock trees).

.. list-table::
   :header-rows: 1

   * - Step
     - Result (the ECO's session, wires as extracted before the ECO)
   * - useful skew
     - 89 buffers in 8 rounds on 77 registers; setup -0.980 ns
   * - sizing for setup
     - 83 cells up; -0.445 ns
   * - driver sizing for slew and load
     - 24 drivers; -0.443 ns
   * - buffers beside weak drivers
     - 3 ``sg13g2_buf_8`` (``_178560_``, ``_256921_``, ``_179445_``); -0.366 ns
   * - repair buffers pulled to their drivers
     - 6 of 18,208, 66 to 308 um; -0.366 ns
   * - hold cells made fast
     - 8 of 14: ``hold47652``, ``hold47704``, ``hold47792``, ``hold47844``,
       ``hold48764``, ``hold48738``, ``hold48737``, ``hold48736``. Kept:
       ``hold47676`` (0.073 ns of hold left at fast), ``hold48763``,
       ``hold48707`` and ``hold48647`` (shift mode's path from
       ``u_ring_node.request_address`` would keep 0.026 ns at fast once
       ``hold48764`` and the two cells that the setup sizing made buffers had
       lost their delay), ``hold48733`` and ``hold48732`` (no functional hold
       path through them)
   * - hold repair
     - 4 delay cells in the functional mode, 20 for shift mode's crossings
       (from ``eco_shift_hold.tcl``); hold +0.052 ns at fast in the session
   * - routing again
     - 234 cells moved or resized, 462 nets; two rounds of antenna repair,
       no net left over the ratio; no router marker

The session's worst setup stays at -0.366 ns through the swap: its worst
path then, ``u_ctx_select.cur_mvd_y[19]`` into ``engine_rows[85]`` through
``place32727``, carries no delay cell, and the session has no extracted
wires for the cells that the ECO moved until the final stage. The
extraction of the final stage
read setup +0.008 ns at slow (TNS 0.0) and hold +0.030 ns at fast, against
-0.061 ns on the fifteenth run.

Sign-off
--------

``SIGNOFF OPEN coot_trx (not signed off): 28 passed; open: routing``. No
group failed.

.. list-table::
   :header-rows: 1

   * - Group
     - Sixteenth run
   * - slack
     - passed, 36 of 36 items: setup +0.0075 ns at slow in functional mode,
       ``u_ctx_select.edge_left[19]`` into ``engine_rows[83]``
       (``engine_rows[85]`` +0.020 ns, ``engine_rows[84]`` +0.035 ns); hold
       +0.030 ns at fast, +0.080 ns at typical and +0.164 ns at slow, in
       both modes
   * - electrical, antenna
     - passed (19 items; 1 item)
   * - drc, lvs
     - passed (3 items in 7,025 s; 28 items)
   * - power, ir
     - passed: 96.5 mW at typical on the bench's workload; static drop
       0.65% (7.85 mV) on VDD and 0.54% (6.51 mV) on VSS
   * - routing
     - open: the tool row, tried again on signoff 1.6d: 40 nets above
       Metal5, all of them ports at their bond pads on TopMetal2
   * - lock, design, placement, bench, size, structure, grid, crossings,
       equiv, parasitics, corners, coverage, macros, constrained, clocks,
       exceptions, sdc, gatesim, mutants, rtl, goals
     - passed

Project checks on its final database (``scripts/checks/run_all.sh``, within
``make signoff``): scan shift (4 chains, 13,694 flops), four-state, skip
latency (at most 8 cycles without contention) and chip targets
(utilization 56.4%, reserved corner empty) passed. The clock tree check
failed on skew alone: core_clk 1.607 ns at slow and 0.641 ns at fast
against 0.35 and 0.25 ns, insertion 2.740 to 4.347 ns at slow within
4.5 ns; io_clk and ring_clk within their budgets. So ``make signoff`` ended
with status 2.

The stricter antenna deck of ``signoff help closing``, run by hand on this
run's GDS (54 minutes, ``klayout -b -r`` on the deck made by that help's
``sed`` line), finds the same two gates as on the thirteenth and fourteenth
runs, at 200.6 and 200.8 against 200, near (643.3, 920.7) and
(1665.6, 1002.3) um.

The pad list, the board timing sheet (its check passed: 68 figures in 34
rows), the layout picture and ``make views`` were made from this run's
final database.

Trials
------

Both on the twelfth run's routed database (the same route), at 3 threads,
in the folder ``t_hold``.

- The first version of the step (commit 9c49b3c) judged the functional
  constraints alone and swapped 11 of 14 cells. The flow's final extraction
  read setup +0.008 ns at slow and hold +0.030 ns at fast. Sign-off's slack,
  electrical and antenna groups on its GDS (``signoff run --only
  slack,electrical,antenna``): setup +0.0075 ns at slow, electrical and
  antenna passed, but hold in shift mode failed, -0.121 ns at fast on 17
  endpoints (1.02 ns in all) and -0.041 ns at typical on 2. The worst path,
  ``u_ring_node.request_address[3]`` (ring_clk) into
  ``u_reg_file.reply_data[0]`` (core_clk), carried four of the swapped cells
  (``hold48763``, ``hold48707``, ``hold48764``, ``hold48647``) and two that
  the ECO's setup sizing had made ``sg13g2_buf_1`` (``hold48708``,
  ``hold48709``). Only shift mode times that path for hold, since the
  functional constraints bound it as a crossing; there the ECO's session saw
  1.09 ns of hold left through each cell alone.
- The second version (commit 771c038) reads each cell's worst shift-mode
  hold path from ``eco_shift_hold.tcl``, a session of its own, and counts the
  delay of every cell on it that is swapped or no longer a delay cell. In
  the trial it took the same decisions as the run above; it was stopped
  during the ECO's detailed route once the run had reached its final stage,
  and has no result of its own.
