Skip-decision latency over every case
=====================================

The skip-latency check used to run the ``workload`` case alone, so the limit
of 10 cycles was held on 360 macroblocks. It now runs every vector case of
the bench's runs with transrated P slices, and every stream of tests/cases
whole as a case of its own (one program, TRANSRATE, SKIP_THRESHOLD 12),
written by the model into the build folder. Four simulations run at a time.
A case whose P slices all pass through has no decision to measure, and the
check lists it as not run.

The ``drop`` case writes CONTROL during its input, which the check's bench
refused before. It now makes those writes as the top-level bench does: the
input stops at the write's byte, and the write goes out through the ring once
the output has been still for 30 us. The check also judges the latency
without contention, which is what the requirement counts. It used to compare
the latency with contention against the limit, which on ``workload`` is 8
cycles where the figure without contention is 6.

The run below is on the RTL of fbf4c17 with ``CTX_WINDOW`` removed, whose
netlist is that of fbf4c17. No case is over the limit::

   PASS skip latency: without contention at most 8 cycles (limit 10) at mixed slice 2 macroblock 128;
   with contention at most 1305 at pcm slice 3 macroblock 45; from the decoder's mb_done at most 3;
   over 22441 macroblocks of 24 cases (139 made skip, as the model counts)
   (build 42 s, run 63 s over 24 cases, 4 at a time)

.. list-table::
   :header-rows: 1

   * - Case
     - Macroblocks
     - Made skip
     - Worst, cycles
     - Without contention
     - Macroblocks with contention
   * - ``workload``
     - 360
     - 20
     - 8
     - 6
     - 2
   * - ``mixed``
     - 1,753
     - 13
     - 305
     - 8
     - 1,148
   * - ``drop``
     - 99
     - 3
     - 132
     - 6
     - 50
   * - ``damaged``
     - 4,077
     - 33
     - 1,301
     - 8
     - 2,535
   * - ``qp_rule``
     - 678
     - 8
     - 357
     - 7
     - 406
   * - ``alternate``
     - 99
     - 0
     - 8
     - 6
     - 98
   * - ``pcm``
     - 198
     - 2
     - 1,305
     - 8
     - 123
   * - ``passthrough``
     - 900
     - 0
     - 272
     - 8
     - 654
   * - all_contexts.264
     - 297
     - 3
     - 18
     - 8
     - 169
   * - alternate.264
     - 99
     - 0
     - 8
     - 6
     - 98
   * - damaged_values.264
     - 12
     - 0
     - 18
     - 6
     - 10
   * - drop.264
     - 99
     - 3
     - 132
     - 6
     - 50
   * - intra_p.264
     - 495
     - 1
     - 737
     - 6
     - 251
   * - intra_p_init_idc.264
     - 495
     - 1
     - 720
     - 6
     - 251
   * - mixed_headers.264
     - 396
     - 1
     - 439
     - 7
     - 259
   * - mixed_ids1.264
     - 198
     - 2
     - 398
     - 7
     - 125
   * - mixed_init_idc.264
     - 900
     - 4
     - 272
     - 8
     - 654
   * - mixed_main.264
     - 900
     - 4
     - 272
     - 8
     - 654
   * - mixed_rows.264
     - 450
     - 0
     - 526
     - 7
     - 221
   * - pcm.264
     - 198
     - 2
     - 1,305
     - 8
     - 123
   * - qp_rule.264
     - 198
     - 7
     - 357
     - 7
     - 120
   * - skip_rules.264
     - 900
     - 3
     - 370
     - 7
     - 685
   * - slice_qp.264
     - 480
     - 9
     - 309
     - 6
     - 286
   * - workload.264
     - 8,160
     - 20
     - 307
     - 6
     - 7,576

Every case reaches its decision at most 3 cycles after the decoder's mb_done.
The long waits with contention come from the decoder holding a macroblock
start while ``mb_rewrite`` is not ready for it or the syntax buffer is full,
and those cycles are left out of the figure that the limit applies to. In
``workload.264`` nearly every macroblock meets contention, so its figure
without contention rests on that subtraction.

With ``--self-test`` the limit is 1 cycle, and every case fails with its own
line (``workload: 6 cycles without contention at slice 3 macroblock 252,
limit 1``), which is what ``scripts/checks/run_all.sh --self-test`` looks for.

Not run: the streams mixed_10bit, mixed_mbaff, mixed_fake_interlaced and
mixed_ids3, whose P slices pass through. ``passthrough`` runs without the
``+starve=95`` of its bench run, and the reset and ring runs of the bench are
not separate cases here (the reset runs send a cut ``qp_rule``, and the ring
run's case has no slice).
