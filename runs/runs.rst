..
   ===========================================================================
   runs.rst : table of flow and sign-off runs
   ===========================================================================

===========
Run records
===========

1 Runs
======

Each run that decided something is listed in the following table, with a
record of its own where it changed the design or the flow. Times are at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, and clocks are ideal before the tree. Hold is the worst of
the slow and fast corners. Overflow is that of global routing, DRC the
router's count after detailed routing.

=================  =========  ==================  ========  ========  ======  ========  ===  ===========  =========================
Run                Level      Stage reached       WNS (ps)  TNS (ps)  Hold    Overflow  DRC  Utilization  Record
=================  =========  ==================  ========  ========  ======  ========  ===  ===========  =========================
synth-1            both       synthesis           --        --        --      --        --   --           ``synth-1.rst``
adapter-place-1    partition  detailed placement  +89.9     0         --      --        --   53.0%        ``adapter-place-1.rst``
top-place-1        top        detailed placement  -340.0    -45,356   --      --        --   84.2% [1]_   ``top-place-1.rst``
adapter-place-2    partition  detailed placement  +92.4     0         --      --        --   53.0%        ``top-place-1.rst``
top-place-2        top        detailed placement  -3.8      -3.8      --      --        --   84.4% [1]_   ``top-place-1.rst``
adapter-mutants-1  partition  mutants             --        --        --      --        --   --           ``adapter-mutants-1.rst``
checks-1           both       placement           --        --        --      --        --   --           ``checks-1.rst``
ci-1               both       bench and mutants   --        --        --      --        --   --           ``ci-1.rst``
ci-2               both       CI, clean clone     --        --        --      --        --   --           ``ci-1.rst``
adapter-signoff-1  partition  whole sign-off      +16.0     0         +12.8   0         0    56.6%        ``adapter-signoff-1.rst``
adapter-signoff-2  partition  SIGNOFF PASS        +16.0     0         +12.8   0         0    56.6%        ``adapter-signoff-1.rst``
adapter-signoff-3  partition  SIGNOFF PASS        +16.0     0         +12.8   0         0    56.6%        ``adapter-signoff-1.rst``
top-route-1        top        global route        -559.1    -166,212  -203.7  0         --   85.0% [1]_   ``top-route-1.rst``
top-signoff-1      top        whole sign-off      +30.6     0         +9.4    0         0    80.2% [1]_   ``top-signoff-1.rst``
top-signoff-2      top        whole sign-off      +30.7     0         +9.4    0         0    80.2% [1]_   ``top-signoff-1.rst``
ci-3               both       CI, clean clone     --        --        --      --        --   --           ``ci-1.rst``
ci-4               both       CI, clean clone     --        --        --      --        --   --           ``ci-1.rst``
top-signoff-3      top        SIGNOFF OPEN        +30.2     0         +9.4    0         0    80.2% [1]_   ``top-signoff-1.rst``
ci-5               both       CI, clean clone     --        --        --      --        --   --           ``ci-1.rst``
grid-1             top        drop analysis       --        --        --      --        --   --           ``grid-1.rst``
closure-1          partition  SIGNOFF FAIL        +22.9     0         +12.2   0         1    57%          ``closure-1.rst``
closure-1          top        SIGNOFF FAIL [2]_   +24.7     0         +8.4    0         0    80.2% [1]_   ``closure-1.rst``
ci-6               both       CI, clean clone     --        --        --      --        --   --           ``closure-1.rst``
ci-7               both       CI, clean clone     --        --        --      --        --   --           ``closure-1.rst``
route-trial-1      partition  detailed route      +38.5     0         +7.8    0         0    57%          ``closure-2.rst``
closure-2          partition  SIGNOFF PASS        +21.7     0         +12.1   0         0    57.3%        ``closure-2.rst``
closure-2          top        SIGNOFF PASS        +5.7      0         +11.6   0         0    80.3% [1]_   ``closure-2.rst``
release-1.0        partition  SIGNOFF PASS        +21.7     0         +12.1   0         0    57.3%        ``closure-2.rst``
release-1.0        top        SIGNOFF PASS        +5.7      0         +11.6   0         0    80.3% [1]_   ``closure-2.rst``
ci-8               both       CI, clean clone     --        --        --      --        --   --           ``closure-2.rst``
rebuild-1.0        both       views               +5.7      0         +11.6   0         0    57.3%        ``g1250.rst``
g1250-0            partition  release at 800 ps   -67.2     -5,150    +12.1   --        --   --           ``g1250.rst``
g1250-0            top        release at 800 ps   -83.2     -16,340   +11.6   --        --   --           ``g1250.rst``
g1250-1            partition  clock tree          -26.3     -53.8     +6.3    --        --   56.4%        ``g1250.rst``
g1250-2            partition  global route [3]_   -128.0    -5,526    -10.4   0         --   56.1%        ``g1250.rst``
g1250-3            partition  global route        +5.2      0         -15.7   0         --   57.0%        ``g1250.rst``
g1250-4            partition  global route [3]_   -185.0    -11,824   -122.5  0         --   56.0%        ``g1250.rst``
g1250-5            partition  sign-off [4]_       +16.1     0         +10.6   0         0    --           ``g1250.rst``
g1250-5            top        routed [5]_         -13.2     -52.5     +0.1    0         0    80.3% [1]_   ``g1250.rst``
ci-9               both       CI, clean clone     --        --        --      --        --   --           ``g1250.rst``
ci-10              both       CI, clean clone     --        --        --      --        --   --           ``g1250.rst``
g1250-6            top        wire repair [6]_    -30.4     -69.3     +3.8    0         0    80.3% [1]_   ``g1250.rst``
g1250-7            top        wire repair [6]_    -0.6      -0.6      +10.2   0         0    80.3% [1]_   ``g1250.rst``
g1250-8            top        wire repair [6]_    +11.0     0         +0.2    0         0    80.3% [1]_   ``g1250.rst``
g1250-9            top        wire repair         --        --        --      0         --   80.3% [1]_   ``g1250.rst``
g1250-10           top        ECO, DRT-0206 [6]_  +17.5     0         +9.1    0         --   80.3% [1]_   ``g1250.rst``
g1250-11           partition  sign-off, clean     +16.1     0         +10.6   0         0    --           ``g1250.rst``
g1250-11           top        sign-off, clean     -3.2      -3.2      +9.9    0         0    80.3% [1]_   ``g1250.rst``
g1250-12           top        views [7]_          +1.7      0         +9.9    0         0    80.3% [1]_   ``g1250.rst``
g1250-13           partition  sign-off, clean     +16.1     0         +10.6   0         0    --           ``g1250.rst``
g1250-13           top        sign-off, clean     +1.7      0         +9.9    0         0    80.3% [1]_   ``g1250.rst``
tb-reconfig-1      both       bench and mutants   --        --        --      --        --   --           ``g1250.rst``
g1250-14           top        routed [8]_         +5.7      0         +10.7   0         0    80.3% [1]_   ``g1250.rst``
g1250-15           partition  sign-off [9]_       +16.1     0         +10.6   0         0    --           ``g1250.rst``
g1250-15           top        sign-off [9]_       +5.7      0         +10.7   0         0    80.3% [1]_   ``g1250.rst``
g1250-16           partition  sign-off [9]_       +16.1     0         +10.6   0         0    --           ``g1250.rst``
g1250-16           top        sign-off [9]_       +5.7      0         +10.7   0         0    80.3% [1]_   ``g1250.rst``
ci-11              both       CI, clean clone     --        --        --      --        --   --           ``g1250.rst``
rel11-1            partition  final [10]_         +21.7     0         +12.1   0         0    57.3%        ``release-1.1.rst``
rel11-1            top        global route [10]_  +28.1     0         +14.7   0         0    80.3% [1]_   ``release-1.1.rst``
rel11-1            partition  final [11]_         +16.1     0         +10.6   0         0    --           ``release-1.1.rst``
rel11-1            top        global route [11]_  +17.4     0         -1.5    0         0    80.3% [1]_   ``release-1.1.rst``
ci-12              both       CI, clean clone     --        --        --      --        --   --           ``release-1.1.rst``
closure-3          partition  SIGNOFF PASS        +21.7     0         +12.1   0         0    57.3%        ``closure-3.rst``
closure-3          top        SIGNOFF PASS        +31.0     0         +11.9   0         0    80.2% [1]_   ``closure-3.rst``
closure-3          partition  SIGNOFF PASS [12]_  +16.1     0         +10.6   0         0    56.9%        ``closure-3.rst``
closure-3          top        SIGNOFF OPEN [12]_  -7.3      -8.7      -6.5    0         0    80.3% [1]_   ``closure-3.rst``
ci-13              both       CI, clean clone     --        --        --      --        --   --           ``closure-3.rst``
ci-14              both       CI, clean clone     --        --        --      --        --   --           ``closure-3.rst``
g1250-17           top        global route [13]_  -207.5    -3,113.9  +4.1    0         --   80.3% [1]_   ``closure-4.rst``
g1250-18           top        global route [13]_  -570.2    -16,777   +1.4    0         --   80.3% [1]_   ``closure-4.rst``
g1250-19           top        global route [14]_  +20.1     0         +0.6    0         --   80.2% [1]_   ``closure-4.rst``
ci-15              both       CI, clean clone     --        --        --      --        --   --           ``closure-4.rst``
closure-4          partition  SIGNOFF PASS [15]_  +16.1     0         +10.6   0         0    56.9%        ``closure-4.rst``
closure-4          top        SIGNOFF PASS [15]_  +6.9      0         +2.4    0         0    80.2% [1]_   ``closure-4.rst``
ci-16              both       CI, clean clone     --        --        --      --        --   --           ``closure-4.rst``
=================  =========  ==================  ========  ========  ======  ========  ===  ===========  =========================

.. [1] The top's figure counts the four partitions inside its core.
.. [2] Its drop passes with the partitions' power in place (0.74% and
   0.96%); the checks that failed are a stale pending row, the level check
   and the record, each for a reason of the run itself.
.. [3] Before its repair, which stopped (g1250-2) or was stopped (g1250-4).
.. [4] Not a clean run: the stages after detailed route were run by hand.
.. [5] Repair on extracted wires stopped with RSZ-0074; sign-off's timing on
   the detailed-routed database.
.. [6] The grade's own repair on extracted wires; sign-off's constraints
   timed one corner at a time on its database with the flow's extraction.
.. [7] The committed flow run by hand from the detailed-routed top of
   g1250-5 (equal to g1250-11's) with 6 threads; sign-off's timing only,
   not recorded.
.. [8] The top rebuilt from the placement of g1250-13 with the clock
   stage's routed-offset hold minima; sign-off's timing only.
.. [9] ``make signoff GRADE=1250 NUM_CORES=8`` on the build of g1250-14,
   recorded; g1250-15 with the first bench change, g1250-16 with the final
   one.
.. [10] ``make signoff NUM_CORES=8`` from an empty folder at commit dc85e53,
   stopped, as the build machine's time ran out, in the top's repair after detailed route
   (0 markers); the flow's
   stage figures, no sign-off run.
.. [11] ``make signoff GRADE=1250 NUM_CORES=8`` beside it, stopped at the
   same stage.
.. [12] Grade 1250, built beside the 1.125 GHz grade from an empty folder;
   its top misses on the router-link inputs and the port registers' skew.
.. [13] Grade 1250's top from closure-3's placement with the balanced
   register tree; the repair at global route left nets in long detours
   beside the link ports, and the run was stopped in detailed route.
.. [14] Global route alone on g1250-18's clock database, in scratch folders:
   the figures are those of the layer adjustment 0.20 and 10 ps hold
   margin that the flow took (7 threads; the 8-thread stage of closure-4
   gave the same).
.. [15] Grade 1250: the top built at commit 71b2b33 from g1250-18's clock
   stage, both levels signed off and recorded; the partition is
   closure-3's.
