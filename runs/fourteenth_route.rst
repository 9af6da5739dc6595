Fourteenth run: the ECO of 1965731 from an empty build folder
=============================================================

The fourteenth run is ``make signoff NUM_CORES=12`` in a clean clone of
commit 8e97ff6, from an empty build folder, uninterrupted, 206 minutes in
all. Its flow is that of commit 1965731: the twelfth run's stages up to the
detailed route (runs/twelfth_route.rst) and the ECO with buffers beside weak
drivers and the driver lookup that finds registers with brackets in their
names (runs/thirteenth_route.rst).

Every stage up to the detailed route came out as the twelfth run's: the
placement database has the same MD5 digest as the twelfth run's, the
placement and tree timing reports are identical, and ``cmp`` finds the routed database the same
file. At a fixed thread count the flow repeats exactly. Its stage figures
are therefore those of the twelfth run: +0.162 ns placed, +0.068 ns after the
tree, -1.221 ns at global route (overflow 4), -0.980 ns routed and
extracted.

ECO and final stage
-------------------

As on the trial of 1965731 on the twelfth run's routed database
(runs/thirteenth_route.rst): 89 useful-skew buffers on 77 registers, sizing
to -0.445 ns in the session, 20 drivers changed for slew and load, three
``sg13g2_buf_8`` beside weak drivers (-0.366 ns in the session), 4 delay
cells for hold and 20 for the shift mode, 216 cells changed, 426 nets routed
again, one round of antenna repair with no net left over the ratio, no
router marker. The flow's final extraction read setup -0.176 ns at slow (TNS
-0.5 ns) and hold +0.030 ns at fast.

Sign-off
--------

Sign-off did not end. Its own process was killed by the kernel for want of
memory (``Out of memory: Killed process ... (python3)``, 14 GB resident)
while DRC ran, after LVS had passed, because other jobs on the machine took
the rest: the fifteenth run's ECO, a trial ECO and a run of the stricter
antenna deck. So this run has no verdict, no DRC result and no row in
runs/signoff.csv. The groups that reported before the kill:

.. list-table::
   :header-rows: 1

   * - Group
     - Fourteenth run
   * - slack
     - open: setup -0.176 ns at slow in functional mode,
       ``u_ctx_select.cur_type[4]`` into ``engine_rows[85]`` (4 of 27,967
       endpoints, 0.47 ns in all); hold met at every corner in both modes,
       worst +0.030 ns at fast in shift mode (+0.169 ns at slow, +0.083 ns at
       typical)
   * - electrical
     - failed, on the pending list alone: every pin within its limits (19
       items passed), and the pending row for electrical, written for the
       thirteenth run's one pin over its load limit, had nothing left under
       it ("nothing fails under the pending row coot_trx:electrical: remove
       the row"). The row was removed in 02c64ac.
   * - routing
     - open: the tool row (40 bond pads on TopMetal2)
   * - antenna, lvs, equiv, rtl, gatesim, crossings, power, ir, coverage,
       mutants, clocks, macros, grid and the rest before drc
     - passed
   * - drc
     - not run to its end (killed)

The project's checks ran after the kill: scan shift, four-state and skip
latency passed, the chip targets passed (utilization 56.4%), and the clock
tree check failed on skew alone (core_clk 1.632 ns at slow and 0.656 ns at
fast against 0.35 and 0.25 ns).

The stricter antenna deck of ``signoff help closing``, run by hand on this
run's GDS (54 minutes), finds the same two gates as on the thirteenth run,
at 200.6 and 200.8 against 200, near (643.3, 920.7) and (1665.6, 1002.3) um.
Both lie on wires of the detailed route, which this run shares with the
twelfth and thirteenth.

Worst path and its cause
------------------------

The failing paths run from ``ctx_select`` into the decoder's engine rows.
On the worst one, ``place32624`` (``sg13g2_buf_8``) stands 86 um from its
own driver and drives 450 um of wire south to two loads; one of them,
``_256211_``, is a ``sg13g2_nand3_1`` (the library has no larger nand3)
whose only load is ``place32574``, a ``sg13g2_buf_8`` that placement's
repair put 86 um away. That short wire is too much for the nand3::

   0.202    0.164    0.213    4.797 ^ place32624/X (sg13g2_buf_8)
            0.238    0.092    4.889 ^ _256211_/C (sg13g2_nand3_1)
   0.029    0.478    0.478    5.367 v _256211_/Y (sg13g2_nand3_1)
            0.478    0.003    5.370 v place32574/A (sg13g2_buf_8)
   0.040    0.065    0.292    5.663 v place32574/X (sg13g2_buf_8)

(ideal clocks, read on the trial database of 1965731 with sign-off's
extraction.) With clocks propagated, the launch register is clocked at
3.686 ns and the capture register at 3.211 ns, so 0.28 ns of the miss is
skew after the reconvergence credit; the capture register already has two
useful-skew steps, and hold into it stops a third.

Trial: repair buffers brought beside weak drivers
-------------------------------------------------

A session on the trial database with the flow's placement estimate moved
``place32574`` beside ``_256211_`` and read 0.14 to 0.21 ns more setup slack
on the four failing endpoints. The ECO's new step ``pull_buffers``
(``flow/eco_procs.tcl``) does that for every placed buffer that is the one
load of a driver more than 30 um away, where the driver's output has over
0.3 ns of slew and under 0.1 ns of setup slack at slow; a buffer smaller
than ``sg13g2_buf_4`` becomes one. It was tried with ``make final
NUM_CORES=3`` on a copy of the twelfth run's build folder (the same routed
database as this run's), each attempt in the folder ``t_pull``:

- The first version took the drivers from the worst path of each failing
  endpoint and found none: in the ECO session those paths run through
  ``_256921_``, whose buffer beside it still has the read wire, and not
  through ``_256211_``. The second took the ten worst paths of each endpoint
  under 0.1 ns, found four buffers, and stopped in legalisation
  (``DPL-0033``): the ECO held every cell whose master had not changed,
  moved ones too, so two moved ``sg13g2_buf_8`` stayed off the sites.
- The third judges each driver by its pin's slack, and the legaliser now
  holds only cells unchanged in both master and place. Six buffers moved (86
  to 308 um; three smaller ones became ``sg13g2_buf_4``), two rounds of
  antenna repair left no net over the ratio, and no router marker was left.
  The flow's final extraction read setup -0.058 ns (TNS -0.1 ns) and hold
  +0.029 ns at fast. ``signoff run --only slack,electrical,antenna`` on it:
  antenna passed; setup -0.058 ns at slow on one endpoint,
  ``u_ctx_select.cur_mvd_y[33]`` into ``engine_rows[84]``, hold met at every
  corner (+0.029 ns at fast); electrical failed on one pin,
  ``u_nbr_rew``'s ``A_DIN[51]`` at 0.5986 ns of slew against 0.5952. Its
  GDS, DRC and LVS were not run.

That pin sits 8 um from its driver, a ``sg13g2_dlygate4sd3_1`` that also
drives 200 um to a ``sg13g2_buf_8``; on the trial of 1965731 it read 0.589
ns, and a neighbour's new route added 1.3 fF to its wire. The ECO's driver
sizing keeps 10% of margin through the design-wide slew limit, but OpenSTA
judges an SRAM input by its own, lower limit, so the margin never applied to
SRAM pins. Commit 02c64ac adds both changes: ``pull_buffers`` and a second,
unfiltered slew report in the driver sizing that takes every pin with a
limit of its own over that limit less 10%. The fifteenth run carries them
(runs/fifteenth_route.rst).

What this run left unchecked: DRC (killed), and therefore the verdict.
