.. ============================================================================
.. signoff_d743251.rst : the clean sign-off run of commit d743251
.. ============================================================================

===================================
Sign-off of both revisions, d743251
===================================

1 Run
=====

``make signoff SIGNOFF_RECORD=lpm_top_b0`` ran on a clean checkout of commit
d743251 with an empty ``build/``, from 13:08 to 18:00 (4 h 52 min).  It
rebuilt both levels from synthesis to GDS, the partition's B0 and the top's
B0 (three ECO passes, the SLVT drivers of the wide M7 wires included), and
ran the sign-off command on the partition, then on the A0 top beside the
partition's B0 and the own checks, then on the B0 top.  The rebuilt layouts
are P11, T24, P11B0 and T24B0b.  The routed netlists of A0 at both levels
are equal byte for byte to those of P11 and T24 as recorded before, and
those of B0 at both levels to the working build's, made with the scripts of
the same commit (``top_b0.rst``, section 1.1).

The B0 top's layout changed since the figures of ``runs/signoff.csv`` were
written (commit f98eb1e, T24B0), so it was named in ``SIGNOFF_RECORD``: its
run wrote its figures to the file instead of comparing them, and its
``record`` check was not applicable.  Those figures are committed with this
record.  Every other run compared its figures with the file.

The verdicts are given in the following table.  The summary lines of each
run are in ``runs/signoff/`` under the commit's name.

==================  =======  ===============================================
Run                 Verdict  Checks
==================  =======  ===============================================
lpm_partition       PASS     28 passed, ``record`` compared
lpm_partition_b0    PASS     29 passed, frozen layout included, ``record``
                             compared
lpm_top             PASS     29 passed, ``record`` compared
lpm_top_b0          PASS     29 passed, frozen layout included, ``record``
                             written, not compared
own checks          PASS     10 of 10 (scan of both levels, reset, flat
                             timing of A0 and B0, clock slew of both
                             levels, shares of both levels, channels)
==================  =======  ===============================================

A0 and B0 are signed off at both levels.  This commit is release 1.0.

2 The B0 top's transition
=========================

The run of commit f98eb1e failed the B0 top's ``electrical`` check on one
pin, the far end of ``upd_ready``'s wide M7 wire, at 75.8 ps against
75 ps (``signoff_f98eb1e.rst``, section 2).  The ECO now gives each driver
of a signal wire over the middle partitions the SLVT cell of its size
(``top_b0.rst``, section 1.1).  In this run the B0 top's electrical check
read 71.5 ps at the worst pin at SS in both modes (``load_slew27270/A``), and the check passed.

A ``--only frozen,electrical`` run of ``signoff/lpm_top_b0.toml`` on the same
layout, made before this run in the working build, passed the frozen
layout (7 of 7 items); its timing views read 71.5 ps at the worst pin at SS
(``load_slew27270/A``, shift mode) and 68.0 ps and 67.1 ps at TT and FF
(``port_buffer_140_north/A``).  It was stopped before its func view at SS
and its verdict, to keep the memory for this run, so it counts only as a
probe.

The two extractions still disagree on the wide wires: the sign-off
command's takes them at about the rate of a minimum-width M7 wire, the
flow's at their drawn width.  Which of the two steps makes the difference
was not isolated.  The design now meets 75 ps on both.

3 Figures
=========

The main figures of the runs are given in the following table.

==============================  ==========  ==========  ==========  ==========
Figure                          P11         P11B0       T24         T24B0b
==============================  ==========  ==========  ==========  ==========
setup slack at SS (ps)          +55.0       +53.6       +15.1       +14.2
hold slack at FF (ps)           +9.0        +6.05       +5.4        +2.8
worst slew at SS (ps), limit    74.1, 100   69.4, 75    88.8, 100   71.5, 75
static drop VDD / VSS (%)       0.76/0.86   0.76/0.86   0.69/0.73   0.73 worst
power (mW)                      92.9        92.9        431.3       431.3
wire length (um)                272,830     272,860     945,700     945,830
cell area (um2)                 3,107.3     3,107.7     9,166.2     9,172.8
ECO share                       --          0.00095     --          0.00449
==============================  ==========  ==========  ==========  ==========

The hold slacks of B0 are read with its 10 ps of uncertainty.  The own
checks read, for the top's flat timing of A0, setup +23.0 ps at SS and hold
+6.3 ps at FF in shift mode and +7.1 ps in func mode; for B0 in every one of
the four placements, setup +45.5 ps in the partition and +22.8 ps at the
top's cells, hold +6.1 ps and +5.2 ps at FF, and no pin over 75 ps on the
flow's parasitics (73.6 ps worst, ``load_slew27270/A``); and for the clock
pins 61.6/51.6/48.0 ps (partition) and 66.6/43.4/37.1 ps (top) at SS/TT/FF
in both modes.

4 B0 shares, run by hand
========================

The own shares check of ``make signoff`` reads the A0 databases.  The same
check (``flow/check_shares.tcl``) was run by hand on the B0 databases of the
working build, whose netlists are equal to this run's, and passed at both
levels: the partition's B0 has 1,701 SLVT cells of 22,087 (7.7%) and hold
buffers of 101.3 um2 in 3,107.7 um2 (3.26%); the top's B0 has 9,880 of
66,926 (14.8%) and 52.1 um2 in 9,172.8 um2 (0.57%).  ``make signoff`` does
not run it on B0.

5 Not checked here
==================

The B0 top's figures were written, not compared.  The power and drop
figures rest on the SRAMs' typical-only models and are estimates, as the
sign-off command notes.  ASAP7 has no LVS deck: the LVS check traces the
GDS's metal and vias to the cells' pins and the partitions' pins, and
extracts no device.
