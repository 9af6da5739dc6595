Fifteenth run: repair buffers brought beside weak drivers
=========================================================

The fifteenth run is ``make signoff NUM_CORES=8`` in a clean clone of commit
02c64ac, in a build folder copied from the fourteenth run's without its ECO,
final and sign-off files. Only the ECO's scripts differ from the fourteenth
run's commit, so every digest up to the detailed route matched and ``make``
began at the ECO; those stages are the fourteenth run's (which repeat the
twelfth run's exactly). It is therefore not a run from an empty build folder.
It ran uninterrupted from 09:07 to its end, the ECO and final stages in 25
minutes and sign-off's DRC in 125 minutes.

ECO
---

As the fourteenth run, with the two changes of 02c64ac (runs/fourteenth_route.rst):
the driver sizing took 24 drivers (20 before), seven delay cells among them
getting a ``sg13g2_buf_4`` in front of SRAM inputs over their slew limit less
10%; six repair buffers came beside their drivers (86 to 308 um); 226 cells
changed, 446 nets routed again, one round of antenna repair with no net left
over the ratio, no router marker. The flow's final extraction read setup
-0.061 ns at slow (TNS -0.1 ns) and hold +0.030 ns at fast.

Sign-off
--------

``SIGNOFF OPEN coot_trx (not signed off): 27 passed; open: routing, slack``.
No group failed. DRC, LVS, antenna, electrical (every pin within its limits),
equiv, rtl, gatesim, crossings, power (96.5 mW), IR, coverage, mutants, clocks,
macros and goals passed.

- slack, open: setup -0.061 ns at slow in functional mode on one endpoint of
  27,967, ``u_ctx_select.cur_mvd_y[33]`` into ``engine_rows[84]``; hold met
  at every corner in both modes (+0.030 ns at fast).
- routing, open: the tool row (40 bond pads on TopMetal2).

Project checks on its final database: scan shift, four-state and skip latency
passed; chip targets passed (utilization 56.4%); the clock tree check failed
on skew alone (core_clk 1.633 ns at slow and 0.656 ns at fast against 0.35
and 0.25 ns).

The remaining path, read on the trial database of the same flow
(runs/fourteenth_route.rst), carries ``hold47792``, a
``sg13g2_dlygate4sd3_1`` from hold repair before routing, at 0.711 ns at
slow, with 0.467 ns of hold through it at fast against its own 0.264 ns, and
a 0.27 pF wire of 420 um from the buffer beside ``_256921_`` to
``place32727`` (0.526 ns). A trial ECO step that turns such delay cells into
``sg13g2_buf_2`` where hold keeps 0.1 ns at slow and fast (11 of 14 cells on
the twelfth run's routed database; a single-corner session read
``engine_rows[84]`` at +0.495 ns with ``hold47792`` swapped) was stopped
twice before its final stage, first to give memory to this run's sign-off,
then for want of session time. It is not in the flow and has no extracted
result.

Not checked on this run: the stricter antenna deck (the fourteenth run's
GDS, with the same detailed route, had two gates at 200.6 and 200.8); the
layout picture, pad list and board timing sheet stay those of the thirteenth
run.
