Clock trees of the eighth run
=============================

This record gives the skew and insertion delay of the three clock trees in
the eighth run's final database (RTL of fbf4c17, flow of 52cf31e), with the
flow's extraction of that database at the slow and fast corners. It is the
first run of the project's clock tree check, where ``RUN`` is the eighth
run's build folder::

   python3 scripts/checks/clock_tree.py RUN/flow/6_final.odb
   python3 scripts/checks/clock_tree.py --self-test RUN/flow/6_final.odb

The check loads the database as the flow's stages do, reads both SPEF files
and takes the rising clock edge's arrival at every sink from the clock port.
The sinks are the clock pins of every flop, scan lockup latch (``GATE_N``)
and SRAM (``A_CLK``, ``B_CLK``). The 120 clock gates belong to the tree and
are not counted. Arrivals are late at slow and early at fast, as STA gives
them, so they include the SDC's derates of 1.05 and 0.95. Global skew is
the latest minus the earliest arrival of a clock at one corner. Each run
took 63 to 73 s at 2 threads, and OpenROAD's peak was 1.9 GB.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Insertion min / median / max (ns)
     - Global skew (ns)
     - Budget (ns)
   * - core_clk, slow
     - 13,319
     - 2.153 / 2.714 / 3.974
     - 1.821
     - skew 0.35, insertion 4.5: skew fails
   * - core_clk, fast
     - 13,319
     - 0.825 / 1.087 / 1.876
     - 1.051
     - skew 0.25: fails
   * - io_clk, slow
     - 224
     - 1.926 / 2.087 / 2.278
     - 0.352
     - skew 1.0: passes
   * - io_clk, fast
     - 224
     - 0.799 / 0.867 / 0.957
     - 0.158
     - none
   * - ring_clk, slow
     - 169
     - 1.083 / 1.090 / 1.099
     - 0.015
     - skew 1.0: passes
   * - ring_clk, fast
     - 169
     - 0.387 / 0.392 / 0.403
     - 0.015
     - none

The core_clk sinks are 13,302 flops, 4 lockup latches and the 13 clock pins
of the nine SRAMs. The latest at slow is ``u_cabac_dec.miss_ready[0]`` and
the earliest ``u_side_fifo.g_entry[6].stored[0]``. The extremes of every
clock agree to 0.1 ps with ``report_clock_latency`` (slow maximum, fast
minimum). That report gives 2.08 ns of core_clk skew at slow, because it
sets the late maximum against the early minimum. The check compares late
arrivals with each other.

The core_clk arrivals at slow fall in four groups, near 2.25, 2.65, 3.05
and 3.35 ns::

   core_clk at slow, late arrivals of the rising edge, 0.1 ns bins
      2.10 to  2.20 ns    285 ######
      2.20 to  2.30 ns   1358 #########################
      2.30 to  2.40 ns    382 #######
      2.40 to  2.50 ns      7 #
      2.50 to  2.60 ns   1291 ########################
      2.60 to  2.70 ns   2744 ##################################################
      2.70 to  2.80 ns   1647 ###############################
      2.80 to  2.90 ns    100 ##
      2.90 to  3.00 ns      6 #
      3.00 to  3.10 ns   2012 #####################################
      3.10 to  3.20 ns    665 #############
      3.20 to  3.30 ns     16 #
      3.30 to  3.40 ns   2050 ######################################
      3.40 to  3.50 ns    455 #########
      3.50 to  3.60 ns     90 ##
      3.60 to  3.70 ns     30 #
      3.70 to  3.80 ns    122 ###
      3.80 to  3.90 ns     16 #
      3.90 to  4.00 ns     43 #

The spread is not confined to one unit. The decoder's 3,621 sinks run from
2.62 to 3.97 ns, the encoder's 3,731 from 2.18 to 3.49 ns and the rewrite's
3,468 from 2.44 to 3.43 ns. The check therefore fails on both core_clk
budgets::

   FAIL clock tree: core_clk skew 1.821 ns at slow over 0.35 ns; core_clk skew 1.051 ns at fast over 0.25 ns (openroad 66 s)

Self-test
---------

The self-test inserts four ``sg13g2_dlygate4sd3_1`` in front of the latest
io_clk sink in the loaded session and measures again. The database is not
written. The check must then fail on io_clk skew, which passes without the
delay cells::

   self-test: 4 sg13g2_dlygate4sd3_1 in front of io_clk sink u_core.u_out_port.out_data[4]$_DFFE_PN0P_/CLK, slow arrival 2.278 ns before, 4.618 ns after
   io_clk   slow    224 sinks, insertion min 1.926 median 2.087 max 4.618 ns, skew 2.692 ns, budget skew 1 ns: FAIL
   FAIL clock tree: core_clk skew 1.821 ns at slow over 0.35 ns; core_clk skew 1.051 ns at fast over 0.25 ns; io_clk skew 2.692 ns at slow over 1 ns (openroad 63 s)

A missing database, a missing SPEF and a file that is not a database
each gave a FAIL, the last as an OpenROAD failure with its log.

Not covered
-----------

- The nets of the planted delay cells carry no parasitics, only pin loads.
- ``scripts/checks/run_all.sh`` was not run in full. Its verdict loop was
  run once with the other four checks replaced by their expected lines, and
  it passed the clock tree's self-test on this database.
- Global skew is over every sink of a clock, not between the launch and
  capture registers of a path. Sign-off's clock group was not run here.
