.. ============================================================================
.. signoff_t24.rst : clean sign-off run of P11, T24 and their B0
.. ============================================================================

======================================
Sign-off of P11, T24 and revision B0
======================================

1 Runs
======

``make signoff`` ran on a clean checkout of commit bc6c453 with an empty
``build/``.  It rebuilt both levels from synthesis to GDS (the partition's
layout equal to P11 byte for byte, the top's to T24), the partition's B0,
and ran the sign-off command on the partition, then on the top beside the
partition's B0 and the own checks.  It took 2 h 25 min.  The B0 top was not
part of that commit's target; its whole run was made afterwards, on the
same layouts (section 3).

The verdicts are given in the following table.  The summary lines of each
run are in ``runs/signoff/``.

==================  =======  ===========================================
Run                 Verdict  Checks
==================  =======  ===========================================
lpm_partition       PASS     28 passed
lpm_partition_b0    PASS     29 passed, frozen layout included
lpm_top             FAIL     28 passed, ``record`` failed
own checks          PASS     9 of 9 (scan, reset, flat, slew, shares,
                             channels)
==================  =======  ===========================================

2 The top's record
==================

Every check of the A0 top passed, and the ``record`` check failed on one
figure::

   FAIL  record       19 of 20 items passed, 0 s
           fail core_area_um2: 2.6213e+05, recorded as 2.2311e+05 (within 4.46e+03)

``runs/signoff.csv`` still held T20's figures.  The sign-off command takes
the core area as the box of the rows.  On T20 the rows ended at the top of
the upper channel island, and on T24 the strip of rows along the north core
edge carries the box to the core's top, so the figure rose by 17.5%.  The
other figures stayed within 2%: synthesized cells 34,847 against 35,548,
wire 945,704 um against 954,303, power 431.3 mW against 431.1.  The cause
is the record, not the layout.  A run with ``--record --only
size,placement`` on T24 renewed the four figures of those checks in the
file (``runs/signoff/lpm_top_t24_record.txt``).  No whole run of the top
with the renewed file has been made, so the A0 top is not signed off.

The main figures of the runs are given in the following table.

==============================  ==========  ==========  ==========
Figure                          P11         P11B0       T24
==============================  ==========  ==========  ==========
setup slack at SS (ps)          +55.0       +53.6       +15.1
hold slack at FF (ps)           +9.0        +6.05       +5.4
worst slew (ps), limit          74.1, 100   69.4, 75    88.8, 100
static drop VDD / VSS (%)       0.76/0.86   0.76/0.86   0.69/0.73
power (mW)                      92.9        92.9        431.3
coverage, lines and branches    100/100     100/100     98.7/95.7
mutants, all and control (%)    96.7/85.0   96.7/85.0   93.3/100
==============================  ==========  ==========  ==========

The own checks on the same build read, for the top's flat timing, setup
+23.0 ps at SS and hold +6.3 ps at FF in shift mode and +7.1 ps in func mode,
and for the clock pins 61.6/51.6/48.0 ps (partition) and 66.6/43.4/37.1 ps
(top) at SS/TT/FF.

3 The top's run after the renewed record
========================================

A whole run of ``signoff/lpm_top.toml`` on the same T24 layout, at commit
e8fac3a with the renewed ``runs/signoff.csv``, was started on 12 cores and
stopped unfinished at the end of the session: 24 checks had passed and
0 had failed when it stopped (``runs/signoff/lpm_top_t24_stopped.txt``).
The A0 top therefore has no passing whole run.

4 The top's B0
==============

The top's B0 (T24B0, ``runs/top_b0.rst``) has no whole sign-off run.  A
``--only frozen,placement,goals`` run passed its frozen layout and read an
ECO share of 0.00217, and the own flat check of B0 passes in all four
placements.  A whole run was started after the clean run and stopped after
six minutes in favour of the A0 top's run above.

5 Later runs
============

Both tops' whole runs were made in ``make signoff`` on a clean checkout of
commit f98eb1e, on the same four layouts rebuilt from that commit
(``runs/signoff_f98eb1e.rst``): the A0 top passed, the B0 top failed on one
pin's transition.
