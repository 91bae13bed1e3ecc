..
   ===========================================================================
   adapter-mutants-1.rst : first mutant draw of the partition
   ===========================================================================

=================
adapter-mutants-1
=================

``signoff run signoff/dpoa_adapter.toml --only mutants`` passed both bars in
241 s on the first full testbench. The survivors it named are listed in the
following table, with the test that each needs.

======  ===================================================  =========================================================
Mutant  Change                                               Test that would catch it
======  ===================================================  =========================================================
22      ``pending`` stuck at 1 in ``mtp_end && pending``     none found: the active copy then reloads the same pending
                                                             copy at every MTP end, which no port shows
26      lane encoder ``valid`` loses its reset               lane valid low in the first cycle of a core reset
97      fill control ``source_late`` loses its reset         a late-bypass take in the first MTP after a core reset
98      ``mtp_sequence[13]`` stuck at 0                      over 8,192 MTPs, a long counter that the bars allow for
101     ``write && !pop`` stuck at 0 in ``full_next``        a stream buffer filled to exactly 128 words
109     ``pop`` inverted in ``full_next``                    the same
======  ===================================================  =========================================================
