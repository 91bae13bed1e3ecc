..
   ===========================================================================
   checks-1.rst : first runs of the project's own checks
   ===========================================================================

========
checks-1
========

The project's own checks ran on the synthesized and placed netlists of
adapter-place-2 and top-place-2. Their results are listed in the following
table.

=========================  ===========================================  ======  ========
Check                      Input                                        Result  Time
=========================  ===========================================  ======  ========
``scripts/reset_xsim.sh``  synthesized netlists, both levels            PASS    134 s
``scripts/reset_xsim.sh``  netlists written from the placed databases   PASS    261 s
``scripts/scan_shift.sh``  placed netlists, all 19 top chains           PASS    196 s
``scripts/slvt_share.py``  placed databases                             PASS    1 s
=========================  ===========================================  ======  ========

The four-state simulation starts with every flop unknown and runs three
sequences (both resets, the core reset alone, the APB reset alone). Every
listed control output was known once the reset had acted, ``lnk_crd_clear``
was high and ``lnk_rx_ready`` low while ``rst_n`` was low, and the ready rose
10 clk edges after the release, as the reset pipeline gives.

The scan chains are 403, 404, 404 and 404 flops in each partition and 849,
850 and 1,234 flops at the top, the last on pclk. Odd-length chains come out
inverted because SDFH has only QN. All 9,393 scan flops were known at the end
of the shift.

The SLVT share is 0 of 10,101 partition cells and 0 of 16,595 top cells,
because the flow maps to LVT and RVT only.

Each check was seen to fail on a bad input: a netlist copy with the reset of
``lnk_crd_valid`` removed (X at every sample), a partition netlist with the SI
nets of two flops swapped ("pattern never came out"), and a partition netlist
with its RVT cells renamed to SLVT (68.7% in the partition).

Not checked: the simulations are zero-delay, and the reset check runs with
no traffic on the link.
