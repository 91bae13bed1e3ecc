..
   ===========================================================================
   closure-3.rst : rebuild of both grades after the APB reset change
   ===========================================================================

==========================================================
closure-3: both grades rebuilt with the APB reset hold
==========================================================

1 Change
========

A ``presetn`` pulse with no pclk edge inside (3 ns between two edges) reached
``sync1`` at the first edge after it but the APB logic two edges later, while
``apb_pready`` was held only from ``sync2``. A write of ``PATH[0]`` set up
from the first edge after the release completed one edge before the banks
were reset, and was lost. A command write started its command with the old
bank values. ``apb_pready`` is now held from ``sync1`` to one stage beyond
the logic, and no command starts while it is held (commit 4093f8b,
specification Section 2.2). Only ``rtl/apb_reset.sv`` and
``rtl/apb_regs.sv`` changed.

The top testbench's ``test=apb_reset`` gained two 3 ns pulses. Before the
change it stopped with::

   BENCH FAIL PATH[0] written right after a short APB reset reads 00000000, expected 00010064 under mask ffffffff

and after it every run of the bench passed at 0.8889 ns and at 0.8 ns
(Verilator, all eleven plusargs at each period).

The layout was rebuilt rather than patched. The partition's synthesized
netlist is byte-identical under the new RTL (``cmp`` of ``1_synth.v``), so
its stages did not change.

2 Runs
======

Both grades were built side by side from an empty ``build/`` under
``/var/cache``, 8 threads each, in one clone: ``make views NUM_CORES=8``
and ``make views GRADE=1250 NUM_CORES=8``, started at commit 85324ea. The
clone moved to commit 4093f8b after the partition's synthesis and before
the top's, so both tops were synthesized from the new RTL. The clone then
moved to 2b261b5 (documents only), where ``make signoff NUM_CORES=8`` found
every stage up to date except the partition's synthesis, which ran again
on the changed RTL and wrote the same netlist, and then ran both sign-off
runs with ``--record`` and ``make measure``. For grade 1250 the same steps
ran one by one in a second clone of 2b261b5 on the same build folder:
``signoff run signoff/dpoa_adapter_1250.toml --record -j 4``, then the top's
run with ``--record`` and ``make measure GRADE=1250``. These are run
closure-3. The builds took 2 h 51 min (1.125 GHz) and 2 h 50 min (grade
1250) side by side, and the 1.125 GHz grade's sign-off runs and scripts
27 min more. ``make signoff`` exited 0 for the 1.125 GHz grade. For grade
1250 the scripts' step exited 1 (flat timing and clock spread).

The machine built each stage about 1.3 times slower than closure-2's (the
partition's detailed route 1,892 s against 1,488 s). The clone has no
folder beside it holding the specification's lock, so ``lock`` was not
applicable in these runs; ``signoff lock`` in the working tree gave LOCK
PASS.

3 Partition
===========

The partition's stages are listed in the following table, for each grade,
with the time each took. Both came out equal to their references at every
stage: closure-2 for 1.125 GHz and g1250-16 for grade 1250.

======  ======================  ===========  =========  ==================  ===========  ==========
Grade   Stage                   Setup (SS)   Hold (FF)  Clock tree (SS)     Markers      Time
======  ======================  ===========  =========  ==================  ===========  ==========
1.125   synthesis to placement  --           --         --                  --           87 s
1.125   clock tree              +21.1 ps     +9.8 ps    267.8 to 296.6 ps   --           118 s
1.125   global route            +38.5 ps     +7.8 ps    301.6 to 343.0 ps   0 overflow   1,117 s
1.125   detailed route          --           --         --                  0            1,892 s
1.125   repair                  -0.5 [a]     +7.9 [a]   --                  0            1,662 s
1.125   ECO                     --           --         --                  0            655 s
1.125   final                   +21.7 ps     +12.1 ps   282.5 to 321.8 ps   0            95 s
1250    synthesis to placement  --           --         --                  --           95 s
1250    clock tree              +1.9 ps      +9.0 ps    259.5 to 312.4 ps   --           113 s
1250    global route            +28.4 ps     +10.8 ps   283.6 to 318.6 ps   0 overflow   663 s
1250    detailed route          --           --         --                  0            1,725 s
1250    repair                  +18.5 [a]    +5.4 [a]   --                  0            1,812 s
1250    ECO                     --           --         --                  0            763 s
1250    final                   +16.1 ps     +10.6 ps   265.3 to 306.2 ps   0            119 s
======  ======================  ===========  =========  ==================  ===========  ==========

[a] on extracted wires before the repair.

The partitions have 13,158 and 12,713 cells. Their sign-off runs ended::

   SIGNOFF PASS dpoa_adapter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpoa_adapter_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

4 Top
=====

The top's stages are listed in the following table. Its netlist is new, so
its figures differ from the references (closure-2 and g1250-14).

======  ======================  ===========  =========  ==================  ===========  ==========
Grade   Stage                   Setup (SS)   Hold (FF)  Clock tree (SS)     Markers      Time
======  ======================  ===========  =========  ==================  ===========  ==========
1.125   synthesis to placement  --           --         --                  --           128 s
1.125   clock tree              -1.1 ps      +9.7 ps    440.8 to 488.0 ps   --           316 s
1.125   global route            +41.0 ps     +14.8 ps   474.4 to 523.6 ps   0 overflow   504 s
1.125   detailed route          --           --         --                  0            1,408 s
1.125   repair                  +8.3 [a]     +11.9 [a]  --                  0            798 s
1.125   ECO                     --           --         --                  0            1,086 s
1.125   final                   +31.1 ps     +11.9 ps   462.2 to 506.6 ps   0            239 s
1250    synthesis to placement  --           --         --                  --           167 s
1250    clock tree              -16.2 ps     +0.9 ps    418.0 to 523.7 ps   --           350 s
1250    global route            -0.4 ps      -8.6 ps    424.2 to 538.3 ps   0 overflow   643 s
1250    detailed route          --           --         --                  0            1,321 s
1250    repair                  -22.4 [a]    -9.9 [a]   --                  0            834 s
1250    ECO                     --           --         --                  0            1,136 s
1250    final                   -7.0 ps      -6.8 ps    408.1 to 526.2 ps   0            247 s
======  ======================  ===========  =========  ==================  ===========  ==========

[a] on extracted wires before the repair.

The 1.125 GHz top (19,253 cells) met timing with more margin than in
closure-2 (+31.1 ps against +5.7 ps). Its sign-off run ended::

   SIGNOFF PASS dpoa_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The grade-1250 top (19,566 cells) missed timing on the router-link inputs
and the port registers' clock skew. Its sign-off run ended::

   OPEN  slack        33 of 36 items passed, 57 s
        fail setup/func/SS: -0.00731 ns (at least 0), lnk_rx_valid to u_link_ingress.word_eop$_DFFE_PP_/D; 2 of 6528 endpoints miss, by 0.008746 ns in all
        fail hold/func/FF: -0.00651 ns (at least 0), lnk_rx_sop to u_link_ingress.word_sop$_DFFE_PP_/D; 5 of 6541 endpoints miss, by 0.01475 ns in all
   OPEN  clocks       13 of 16 items passed, 148 s
        fail port_skew/func/SS/clk: 0.052408 ns (at most 0.04), u_credit_return.lnk_crd_hopid[2]$_SDFF_PN0_/CLK at 0.5264, mean 0.4739; 10 of 160 port registers over
   SIGNOFF OPEN dpoa_top_1250 (not signed off): 26 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check of that run passed, DRC, LVS, drop, power, the bench,
gate-level simulation, coverage and mutants among them.

5 Project scripts
=================

``make measure`` is listed for each grade in the following table.

=================================  =====================================  =====================================
Script                             1.125 GHz                              Grade 1250
=================================  =====================================  =====================================
flat timing                        PASS: setup +21.7 ps, hold +11.9 ps    FAIL: setup -8.3 ps (lnk_rx_valid to
                                                                          ``word_eop``), hold +3.7 ps
clock insertion and skew           PASS: latest 541.1 ps, spread 74.6 ps  FAIL: latest 532.9 ps, spread 121.3 ps
                                   over 8,225 sinks                       (bar 100)
partition budgets                  PASS: 0 of 136 rows over               PASS: 0 of 136 rows over
floorplan                          PASS: 15 of 15                         PASS: 15 of 15
SLVT share                         PASS: 0 of 71,885 cells                PASS: 2,534 of 70,418 cells (3.6%)
scan shift                         PASS: 19 chains                        PASS: 19 chains
four-state reset                   PASS                                   PASS
=================================  =====================================  =====================================

The drop at the top is 0.74% on VDD and 0.80% on VSS at 1.125 GHz (bar
2%), and power under the workload is 98.2 mW, 23.6 mW a partition.

6 Grade 1250 top
================

The top's new netlist gave the grade-1250 tree a wider spread from the
clock stage on (418.0 to 523.7 ps at SS, against 489.3 to 522.3 ps at
global route in g1250-14), with the same clock script. The router-link
ports then sit at both ends of it. The link input registers on clock
leaves 19, 20 and 23 arrive late, which helps their setup, and their hold
repair at the tree and at global route padded their paths for the late
capture at FF. The credit-return output registers on leaves 8 and 9
arrive up to 52 ps after the 160 port registers' mean at SS. The worst
paths read::

   lnk_rx_valid -> word_eop   setup SS -7.0 ps   hold5564 (BUFx2, RVT) 47.8 ps on the valid branch
   lnk_rx_sop   -> word_sop   hold FF  -6.8 ps   six hold buffers, capture clock 344.2 ps against 266.4 ps at the port

The grade's Vt step judged the link paths on the wires extracted before
its own reroute, so it left ``word_eop`` short once the final wires were
extracted. A probe in a scratch session on the final database, not
committed, tried Vt steps alone on the port registers' leaves and on the
failing paths. A faster leaf cut ``lnk_crd_hopid[2]``'s clock by 15 ps,
but the same step on leaves 19 and 23 took up to 19 ps of setup from the
link input registers, and hold swaps on the sop branch still left
-0.4 ps. Vt swaps on this tree cannot meet the slack and the port skew
together. The fix belongs in the grade's clock stage, which must balance
the 160 port registers against each other, and in its repair on the
rerouted wires. That work is not done, and the rows stand in
``signoff/pending``.

7 CI
====

``.ci/run`` on a fresh clone of commit 2b261b5, with an empty HOME and
only PATH, CI, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set, ended
``ci: 14 passed, 0 failed`` in 1,292 s with 4 threads, beside the two
builds (run ci-13). The same on commit 61ffae9, which adds the run records
and ``signoff/pending``, ended ``ci: 14 passed, 0 failed`` in 1,089 s on an
idle machine (run ci-14).

8 Not done
==========

* The grade-1250 top is not signed off (Section 6). Its slack, port skew,
  flat timing and clock spread stand in ``signoff/pending`` with these
  figures.
* No release runs (``signoff run --release``) were made on this build, and
  no release was cut. Release 1.0 (commit 0610e57, closure-2) stays the
  last one.
* The hold-cell measurement (``make hold_cells``) was not run on these
  databases.
* The reset cases PR-2, PR-4 and PR-6 of the design review have no test
  (``doc/design_review.rst``, Section 6).
