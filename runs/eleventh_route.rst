Eleventh run: more useful skew, delay cells on short paths, SRAM pin buffers
============================================================================

The eleventh run was built by ``make signoff NUM_CORES=12`` in a clean clone
of commit 1ba83da, from an empty build folder, in one uninterrupted run of
239 minutes (synthesis to detailed route 82 minutes, the ECO 22, the final
stage and the GDS 11, sign-off and the project's checks the rest). Every
stage up to the detailed route has the inputs of the tenth run and gave its
figures: setup +0.162 ns placed, +0.048 ns after the tree, -1.238 ns at
global route and -1.080 ns routed and extracted (TNS -46.9 ns), hold at
fast -0.035 ns. Only the ECO changed against the tenth run:

- useful skew takes up to twelve steps a register (eight before), and where
  only hold into a register stops its step, puts a delay cell on the worst
  short path into each short input, at the first pin of the path whose setup
  slack keeps the cell's delay with room, up to four a register
  (``hold_pad_point`` in ``flow/eco_procs.tcl``),
- driver sizing puts a ``sg13g2_buf_4`` beside a driver that has no larger
  cell, ahead of the loads over their limit.

Stages of the ECO
-----------------

Figures from ``build/flow/5_3_eco.log`` and ``6_final.log``; the ECO's own
session reads the routed wires' extraction, and the new cells' nets have
only their pins' load until the final stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Notes
   * - routed, extracted
     - -1.080
     - -46.9
     - -0.035
     - as the tenth run
   * - ECO, useful skew
     - -0.727
     - -5.8
     - -0.035
     - 306 buffers in 12 rounds on 108 registers, at most 10 steps; 95
       delay cells on short paths into 53 registers; the worst path stopped
       improving after round 5 (tenth run: -0.901, 106 buffers)
   * - ECO, sized
     - -0.072
     - -0.1
     - -0.035
     - tenth run -0.467 and -3.0
   * - ECO, drivers sized
     - -0.072
     - -0.1
     - -0.035
     - 7 drivers larger; 3 ``sg13g2_buf_4`` beside drivers without a larger
       cell, two of them the long delay cells before ``u_mv_orig`` A_DIN[29]
       and ``u_nbr_rew`` A_DIN[10]
   * - ECO, hold repaired
     - -0.072
     - -0.1
     - +0.028
     - 11 delay cells, and 25 from the shift-mode session
   * - ECO, routed
     -
     -
     -
     - 461 cells changed, 639 nets routed again, 10 diodes, no marker
   * - final, extracted
     - -0.371
     - -40.2
     - -0.111
     - tenth run -0.538, -3.9 and +0.012

Sign-off
--------

``make signoff`` ended with SIGNOFF FAIL: 26 groups passed, electrical
failed, slack and routing stayed open.

.. list-table::
   :header-rows: 1

   * - Group
     - Tenth run
     - Eleventh run
   * - slack
     - setup -0.538 ns (24 endpoints, 3.93 ns in all); hold passes
     - setup -0.371 ns at slow, ``engine_rows[80]`` into
       ``u_ctx_select.cur_mvd_x[31]`` (241 of 27,967 endpoints, 40.2 ns in
       all); hold -0.268 ns at slow, -0.156 ns at typical and -0.111 ns at
       fast in both modes, ``written_row[30]`` into ``engine_rows[94]`` (8 or
       9 endpoints, 1.09 ns in all at slow)
   * - electrical
     - 2 SRAM data pins at 0.626 and 0.601 ns against 0.595
     - every pin within its limits; the group failed only on its pending
       row, which had nothing left under it
   * - routing
     - tool row (40 bond pads on TopMetal2)
     - the same, tried again with signoff 1.6d
   * - drc, lvs, antenna, equiv, crossings, gatesim, ir, power, coverage,
       mutants, clocks, goals
     - passed
     - passed; power 123.2 mW (122.4), mutants the same seven survivors

The worst setup path is now launched late rather than captured early. Its
launch register ``engine_rows[80]`` took ten skew steps and is clocked at
4.976 ns at slow, and the path runs through ``_179445_`` (``sg13g2_nand2_2``
into 0.171 pF, 0.711 ns), the long wire between the decoder's engine and
``ctx_select`` that the tenth run's worst path also crossed::

    4.976    4.976   clock network delay (propagated)   engine_rows[80]
    3.271   11.771   clock network delay (propagated)   cur_mvd_x[31]
                     -0.371   slack (VIOLATED)

The hold misses come from the same steps. ``engine_rows[94]`` sits behind
eight ``useful_skew`` buffers, whose extracted delays at slow are 0.12 to
0.28 ns each (one drives 64 fF of wire), against about 0.15 ns that the ECO
read for each from its pins' load alone. Its capture clock reached 4.91 ns
at slow, and the short path from ``written_row[30]`` (four gates) missed by
0.268 ns. Skew that lies in the clock path alone grows with the corner's
delays, so hold missed most at slow, a corner that the ECO did not check for
hold; at fast the miss is 0.111 ns. The ECO's session read setup -0.072 ns
and hold +0.028 ns; the extraction of the new wires took both back.

The two SRAM pins that failed the tenth run's electrical group pass: a
``sg13g2_buf_4`` now stands beside each long delay cell.

Project checks on the final database
------------------------------------

Scan shift (four chains of 3,423 and 3,424 flops), the four-state run and
the skip latency (at most 8 cycles without contention over 24 cases)
passed. The chip targets failed on utilization alone: 58.1% of the core
less the corner (cells 1,873,078 um2, SRAMs 974,167 um2), against the plan's
band of 50 to 58% (tenth run 58.01%); the corner, pads per side and supply
pads passed. The clock tree check failed: core_clk skew 2.431 ns at slow
and 0.907 ns at fast, insertion 5.170 ns at slow against a budget of
4.5 ns. The histogram at slow (``scripts/checks/clock_tree.py``) shows the
skew buffers' tail (0.1 ns bins, merged here above 4.1 ns)::

   3.90 to  4.00 ns    111 ###
   4.00 to  4.10 ns     40 #
   4.10 to  4.50 ns     32 #
   4.50 to  5.00 ns     27 #
   5.00 to  5.20 ns      4 #

Trials on this run's databases, after it
----------------------------------------

None of these is a whole sign-off. Each ran in its own folder from this run's
routed or final database.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO session (setup, TNS at slow)
     - Final extraction
     - Outcome
   * - a second ECO pass on the final database: sizing, drivers and hold at
       fast again on its own extraction, no useful skew (3 threads)
     - -0.140 ns, -1.7 ns; hold at fast -0.042 ns with 8 endpoints left for
       their setup slack
     - setup -0.364 ns, TNS -20.0 ns; hold at fast +0.007 ns
     - rejected: the cells that sizing grew were legalised and routed again,
       and their nets' new wires took back what the pass read
       (``place32277`` went from 0.021 to 0.049 pF of load)
   * - two passes, each with hold at slow and fast and delay cells further up
       where an endpoint has no setup room; useful skew with steps of 0.2 and
       0.1 ns (4 threads, routed database)
     - first pass -0.072 ns; second pass, on the first's extraction, from
       -0.776 ns (TNS -196 ns) to -0.500 ns
     - setup -0.680 ns, TNS -78.5 ns; hold at fast +0.056 ns
     - rejected: the first pass stacked 319 skew buffers (10 steps) as
       before, and setup after its extraction was worse than this run's
   * - eight steps without delay cells on short paths, as the tenth run,
       with the buffers beside drivers (commit 4b4b711; ``make final`` at 12
       threads on a copy of this run's build folder, so every stage before
       the ECO is this run's)
     - -0.467 ns, -3.0 ns; 106 skew buffers on 89 registers, as the tenth
       run
     - setup -0.519 ns, TNS -3.6 ns; hold at fast +0.010 ns
     - kept. Sign-off's slack and electrical groups alone on its final
       database (``signoff run --only slack,electrical``): setup -0.519 ns
       at slow, ``cur_type[3]`` into ``engine_rows[84]`` (24 endpoints,
       3.59 ns in all); every other slack item passed, hold included at
       every corner in both modes (worst +0.010 ns); every pin within its
       electrical limits, the group failing only on its stale pending row.
       Utilization 58.0% (cells 1,869,986 um2), still over the band; clock
       tree skew 1.755 ns at slow and 0.796 ns at fast, as the tenth run.
       Its GDS was not built, and DRC, LVS and the other groups were not
       run on it

Not run on this database: the hand-off (pad list, board timing sheet and
views), which were built from the ninth run's database.
