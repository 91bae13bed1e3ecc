..
   ===========================================================================
   ci-1.rst : first CI run on a clean clone, bench and mutants
   ===========================================================================

====
ci-1
====

The CI steps ``signoff run signoff/dpoa_top.toml --only lock,design,bench,mutants``
and the same for ``dpoa_adapter`` passed both mutant bars on the ten-run
testbench (bench 196 s, top mutants 312 s, partition mutants 230 s on a clean
clone). The figures were ``bench_link_gbps`` = 143.98 and
``bench_latency_cycles`` = 13 at both levels.

The top's draw left the survivors in the following table, each with the
test that it needs. The partition's survivors are those of
adapter-mutants-1.

======  ===========================================  ================================================
Mutant  Change                                       Test that would catch it
======  ===========================================  ================================================
6       ``status_clear[3]`` stuck at 0 in adapter 2  a sticky of stream 3 cleared by ``clear_status``
7, 25   the full-buffer drop condition changed       a router overrun that reaches a full partition
                                                     buffer, which the top's own overrun drop hides
31      a bit of an applied copy's count stuck at 1  a re-send after a core reset with that count bit
                                                     0, read back through ``ACTIVE_SLOTS``
93      ``write`` stuck at 1 in ``full_next``        a stream buffer filled to exactly 128 words
104     the visit of path 13 ignored for             a return to path 13 while its words are being
        ``credits_returned_spent``                   freed
105     a bank write enable stuck at 1               a write to another register of adapter 1, then a
                                                     read of its PATH and SLOTS
======  ===========================================  ================================================

A second run on a clean clone (ci-2), after the ``STREAMS`` check was built
unoptimized, passed every step in 16 min 52 s with 4 threads, with the
``STREAMS`` = 3 workload miss printed as open from the pending list::

   open, listed in signoff/pending: streams_check_3_workload
   ci: 8 passed, 0 failed

A third run on a clean clone (ci-3, commit 4af8b95) failed one step,
``early_top``: the placed partition view was written at the slow corner and
copied to the others, so sign-off took the partition as a single-view macro
and asked the top for a 10% derate on it::

   fail derate/func: u_adapter0, u_adapter1, u_adapter2 and 1 more: derated 5%,
        with a typical view only (at least 10% each way)

The placed views are now written a corner a session, like the final ones,
and the early top run passes on them.

A fourth run on a clean clone (ci-4, commit 628fb05), with coverage in the
function steps, passed every step in 17 min 14 s with 4 threads::

   PASS  signoff_top_function (327 s)
   PASS  signoff_adapter_function (356 s)
   PASS  streams_check (169 s)
   PASS  early_top (22 s)
   ci: 9 passed, 0 failed

A fifth run (ci-5, commit 21bc681, with the top's sign-off records and the
pending list's final wording) passed every step in 13 min 4 s::

   ci: 9 passed, 0 failed
