Tenth run: useful skew and electrical repair in the ECO
=======================================================

The tenth run was built by ``make signoff NUM_CORES=12`` in a clean clone of
commit 8ca935b, from an empty build folder. Its RTL, and every stage up to
the detailed route, are those of release 1.0 (the ninth run), and the routed
database came out the same: setup -1.080 ns at slow on the extracted wires,
TNS -46.9 ns, hold -0.035 ns at fast. Only the ECO changed:

- a session of its own in shift mode chooses delay cells for the crossings
  that only the shift constraints time, on the extracted wires
  (``flow/eco_shift_hold.tcl``), and the ECO inserts the same cells,
- useful skew: each register whose setup fails within one clock, and whose
  own launch paths and hold can give up a step, gets a ``sg13g2_buf_2`` in
  front of its clock pin, up to eight rounds (``useful_skew`` in
  ``flow/eco_procs.tcl``),
- driver sizing for slew and capacitance with 10% of margin on the slow
  Liberty's limits (``electrical_sizing``).

The ECO stopped once, after its detailed route, with ``[ERROR DRT-0352]
Input route guides are congested``. The rerouted nets broke the antenna rule
on 8 nets, and ``repair_antennas`` routed the diodes' nets again without the
congestion allowance that the ECO's incremental global route has, so the
router refused the guides. With ``-allow_congestion`` on the repair (commit
f1ed697), ``make signoff`` ran again in the same build folder. The digests of
every earlier stage were unchanged, so it began at the ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Notes
   * - detailed route, extracted
     - -1.080
     - -46.9
     - -0.035
     - as the ninth run
   * - ECO, useful skew
     - -0.901
     - -24.5
     - -0.035
     - 106 buffers in 7 rounds on 89 registers, at most 7 steps
   * - ECO, sized
     - -0.467
     - -3.0
     - -0.035
     - ninth run -0.633 and -15.1
   * - ECO, drivers sized
     - -0.467
     - -3.0
     - -0.035
     - 4 drivers larger; 4 more had no larger cell
   * - ECO, hold repaired
     - -0.467
     - -3.0
     - +0.028
     - 11 delay cells, and 25 from the shift-mode session
   * - ECO, routed
     -
     -
     -
     - 231 cells changed, 429 nets routed again, 10 diodes, no marker
   * - final, extracted
     - -0.538
     - -3.9
     - +0.012
     - ninth run -0.732 and -18.5

The timing in the ECO's session comes from the routed wires' extraction, and
the new cells' nets have only their pins' load until the final stage.

The shift-mode session found hold at fast of -0.194 ns, all of it from
io_clk into core_clk in ``u_in_fifo`` (write-pointer synchronizer and
``read_data``), one endpoint in ``u_out_fifo`` and one scan input of
``u_reset_ring``. After 25 long delay cells the worst was -0.035 ns, on a
path within core_clk that the functional hold pass takes with scan_en free.

Worst paths
-----------

Useful skew took the worst path of the ninth run from -0.732 to -0.538 ns,
and the worst is still the decoder's ``ctx_select`` into the engine's rLPS
rows. Its capture register's hold limits how far it can move::

    3.844    3.844   clock network delay (propagated)   cur_type[3]
    3.288   11.788   clock network delay (propagated)   engine_rows[84]
                     -0.538   slack (VIOLATED)

The worst engine rows took two to five steps (``engine_rows[84]`` two,
``engine_rows[80]`` five, counted on the final database) before hold into
them at fast, or the setup of their own launch paths, stopped them. The next worst is a crossing, ring_clk
into ``u_reg_file.status[4]`` at -0.037 ns against its 8.5 ns max_delay,
where the tree stage's shift-mode hold repair left eleven long delay cells.

Clock trees
-----------

``scripts/checks/clock_tree.py`` on the final database, with the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - core_clk
     - Ninth run
     - Tenth run
   * - insertion at slow, min to max
     - 2.738 to 4.032 ns
     - 2.739 to 4.494 ns
   * - skew at slow
     - 1.293 ns
     - 1.755 ns
   * - skew at fast
     - 0.654 ns
     - 0.796 ns

The skew grew by design. Useful skew clocked 89 registers later, which put
69 sinks past 4.0 ns (the ninth run had 25), the latest being
``ctx_select``'s ``write_word1_data[14]`` at 4.494 ns. The rest of the
histogram is close to the ninth run's::

   3.80 to  3.90 ns    208 #####
   3.90 to  4.00 ns    111 ###
   4.00 to  4.10 ns     44 #
   4.10 to  4.20 ns      9 #
   4.20 to  4.30 ns     10 #
   4.30 to  4.40 ns      4 #
   4.40 to  4.50 ns      2 #

Sign-off
--------

``make signoff`` ended with SIGNOFF FAIL. From the restart the ECO took
about 16 minutes at 12 threads, the final stage and the GDS about 20, and
sign-off 1 hour 35 minutes. LVS, antenna, equivalence, crossings, gate-level
simulation, IR drop, power (122.4 mW), coverage, mutants (the same seven
survivors) and the outline's goals passed, and so did the clock group.

.. list-table::
   :header-rows: 1

   * - Group
     - Ninth run
     - Tenth run
   * - slack
     - setup -0.732 ns (45 endpoints, 18.47 ns in all); shift-mode hold
       -0.186 ns (13 endpoints)
     - setup -0.538 ns (24 endpoints, 3.93 ns in all); hold passes in both
       modes at every corner
   * - electrical
     - 5 pins at 2.625 ns against 2.507; one driver at 301.8 fF
     - 2 SRAM data pins at 0.626 and 0.601 ns against 0.595
       (``u_mv_orig`` A_DIN[29], ``u_nbr_rew`` A_DIN[10])
   * - drc
     - 2,241,720 fill shapes off the 5 nm grid
     - every rule passed, density included; the group failed only on its
       pending row, which had nothing left under it
   * - routing
     - tool row (40 bond pads on TopMetal2)
     - the same with signoff 1.6d

The two SRAM pins are each driven straight from a long delay cell
(``sg13g2_dlygate4sd3_1``) that the tree stage puts in front of the SRAM's
inputs for hold, over the wire to the SRAM's bottom edge. The ECO's driver
sizing listed both and found no larger delay cell. A buffer between the
delay cell and the pin would mend them, and was not tried.

The corrected fill passed. Sign-off counted no fill shape off the grid, and
the 863 Pad.fR markers inside the bond pads' black boxes are not counted.

The project's checks on the final database: scan shift through four chains
of 3,423 and 3,424 flops, the four-state run and the skip latency (at most 8
cycles without contention over 24 cases) passed. The chip targets failed on
utilization alone, at 58.01% of the core less the corner against the plan's
band of 50 to 58% (cells 1,869,942 um2, SRAMs 974,167 um2), because the
ECO's 106 skew buffers, 36 delay cells and larger cells came on top of the
ninth run's 58.0%. The clock tree check failed as described above.

The ninth run's figures are in runs/ninth_route.rst. Not run on this
database: the hand-off (pad list, board timing sheet and views), which were
built from the ninth run's database.
