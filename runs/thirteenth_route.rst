Thirteenth run: buffers beside weak drivers
===========================================

The thirteenth run is ``make signoff NUM_CORES=12`` in a clean clone of
commit d7b3508, in a build folder copied from the twelfth run's
(runs/twelfth_route.rst) without its ECO, final and sign-off files. Only the
ECO's scripts differ from the twelfth run's commit, so the digests of every
stage up to the detailed route matched and ``make`` began at the ECO; those
stages are the twelfth run's. It is therefore not a run from an empty build
folder. It ran uninterrupted, 169 minutes from the ECO to the end of
sign-off. The ECO differs in two ways:

- a driver on a path that misses setup at slow, with over 0.4 ns of slew,
  over 0.08 pF of extracted load and no larger cell, gets a
  ``sg13g2_buf_8`` beside it (``weak_driver_buffers`` in
  ``flow/eco_procs.tcl``),
- antenna repair and the detailed route repeat up to three times, until the
  flow's check finds no net over the ratio.

Stages of the ECO
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at slow (ns)
     - TNS (ns)
     - Hold at fast (ns)
     - Notes
   * - routed, extracted
     - -0.980
     - -35.9
     - -0.001
     - the twelfth run's database
   * - ECO, sized and drivers sized
     - -0.443
     - -3.4
     - -0.001
     - as the twelfth run
   * - ECO, weak drivers buffered
     - -0.366
     - -2.0
     - -0.001
     - ``_178560_`` (``sg13g2_nand4_1``, 0.107 pF), ``_256921_`` and
       ``_179445_`` (``sg13g2_nand2_2``, 0.249 and 0.224 pF); the session
       keeps the read wire on the driver's side, so the gain shows only
       after extraction
   * - ECO, hold repaired
     - -0.366
     - -2.0
     - +0.052
     - as the twelfth run
   * - ECO, routed
     -
     -
     -
     - two rounds of antenna repair, no net over the ratio left, no router
       marker
   * - final, extracted
     - -0.169
     - -0.5
     - +0.029
     - twelfth run -0.445, -6.3 and +0.030

Sign-off
--------

``make signoff`` ended with SIGNOFF FAIL: 26 groups passed, electrical failed, slack and routing stayed
open.

.. list-table::
   :header-rows: 1

   * - Group
     - Twelfth run
     - Thirteenth run
   * - slack
     - setup -0.445 ns (92 endpoints, 6.28 ns in all); hold met
     - setup -0.169 ns at slow, ``u_ctx_select.edge_left[19]`` into
       ``engine_rows[85]`` (5 of 27,967 endpoints, 0.50 ns in all); hold
       met at every corner in both modes, worst +0.029 ns at fast (+0.167 ns at slow, +0.081 ns at typical)
   * - antenna
     - 2 nets over the ratio
     - passed
   * - electrical
     - every pin within its limits
     - failed: ``u_nbr_orig.read_data[37]`` drives 305.4 fF against 300 at
       slow (below)
   * - routing
     - tool row (40 bond pads on TopMetal2)
     - the same
   * - power
     - 96.5 mW
     - 96.5 mW, of which the clock network 32.5 mW
   * - drc, lvs, equiv, crossings, gatesim, ir, coverage, mutants, clocks,
       goals and the rest
     - passed
     - passed (DRC 127 minutes of the run); IR drop 0.65% on VDD

The worst setup path now crosses a 0.20 pF wire from ``place32624``, a
``sg13g2_buf_8``, into ``_256211_`` (``sg13g2_nand3_1``), whose output takes
0.57 ns. The driver is strong, so the ECO's new step leaves it. (Corrected
after a read of the database's placement for the fourteenth run's record:
an earlier text here said that placement had put ``place32624`` at the
wire's far end. It stands 86 um from its own driver at the wire's near end,
and the wire runs 450 um south to its two loads. Most of the 0.57 ns is
``_256211_`` itself, which drives 88 um of wire to ``place32574``, its only
load, with 0.478 ns of slew; runs/fourteenth_route.rst.)::

     2  201.5176    0.1635    0.2151    8.3728 ^ place32624/X (sg13g2_buf_8)
     1   28.7518    0.4782    0.5700    8.9428 v _256211_/Y (sg13g2_nand3_1)
                                       -0.1694   slack (VIOLATED)

The electrical failure is a fault of the ECO's driver sizing that every run
since the tenth had. It looked each reported driver up by the name that the
timing report prints, and the database keeps a register name's brackets
escaped, so it took every such register for a top-level port and went on.
Four SRAM read-data registers, ``u_nbr_orig.read_data[37]`` to ``[40]``, were
over the load limit less its margin (277 to 307 fF against 270) and stayed
``sg13g2_sdfrbpq_1``. On the twelfth run all four stayed under 300 fF once
extracted; here read_data[37]'s net came out of the ECO at 305.4 fF. Its net
is in neither round's antenna list, and which change of the ECO's routing
added the load was not traced.

Project checks on the final database
------------------------------------

Scan shift (four chains of 3,423 and 3,424 flops), the four-state run and
the skip latency (at most 8 cycles without contention over 24 cases) passed.
The chip targets passed: utilization 56.4% of the core less the corner
(cells 1,789,860 um2), the corner empty in the database and the GDS, the
pads as planned. The clock tree check failed on skew alone: core_clk 1.628
ns at slow and 0.654 ns at fast against 0.35 and 0.25 ns, insertion 2.739
to 4.367 ns at slow within 4.5 ns; io_clk 0.476 ns and ring_clk 0.015 ns
passed.

The stricter copy of the kit's antenna deck in ``signoff help closing`` (it
counts no diode that only a higher metal joins) was run on this run's GDS by hand,
outside sign-off, in 58 minutes: two gates are over the ratio, at 200.6 and
200.8 against 200 (near (643.3, 920.7) and (1665.6, 1002.3) um from the
die's corner). Sign-off's antenna group passed.

The core_clk arrivals at slow (``scripts/checks/clock_tree.py``, 0.1 ns
bins): most sinks lie within 2.9 to 3.7 ns, and the tail above is the
useful skew of the decoder's engine rows::

   2.70 to  2.90 ns      4 #
   2.90 to  3.00 ns    145 ###
   3.00 to  3.10 ns   1687 #########################
   3.10 to  3.20 ns   3461 ##################################################
   3.20 to  3.30 ns   1017 ###############
   3.30 to  3.40 ns   2305 ##################################
   3.40 to  3.50 ns   2280 #################################
   3.50 to  3.60 ns   1993 #############################
   3.60 to  3.70 ns    286 #####
   3.70 to  4.40 ns    141 ###

Trial after it: the driver lookup fixed
---------------------------------------

Commit 1965731 looks a driver up by its escaped name as well, and stops the
stage if it still finds none. ``make final NUM_CORES=4`` with that commit in
a folder of its own, from the twelfth run's routed database (the ECO and
final stages only), then ``signoff run --only slack,electrical,antenna``:
the driver sizing changed 20 drivers in its first round (16 before), the
four registers among them; one round of antenna repair left no net over the
ratio; sign-off's electrical and antenna groups passed, and setup read
-0.176 ns at slow (4 endpoints, 0.47 ns in all, ``u_ctx_select.cur_type[4]``
into ``engine_rows[85]``) with hold met at every corner in both modes
(+0.030 ns at fast). Its GDS was not built, and DRC, LVS and the other
groups were not run on it.

A second trial put a ``sg13g2_buf_8`` halfway along each wire of over
0.15 pF on the ECO session's failing paths (up to ten paths an endpoint),
from the twelfth run's routed database at 8 threads. It found no such wire
beyond those that had already taken a buffer beside their drivers, so the
path through ``place32624``, the worst here, was not among the session's
failing paths, or the search missed it; that was not traced. The trial was
stopped in the ECO's detailed route, and nothing of it was kept.
