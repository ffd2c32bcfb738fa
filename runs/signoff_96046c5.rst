.. ============================================================================
.. signoff_96046c5.rst : the make signoff run of commit 96046c5, release 1.2
.. ============================================================================

===========================================
Sign-off of both revisions, 96046c5 (1.2)
===========================================

``make signoff SIGNOFF_RECORD=lpm_top_b0`` ran on a clean checkout of
commit 96046c5 with an empty ``build/``, beside the locked limits, from
09:28 to 13:53 (15,908 s, exit status 0).  It rebuilt P14, T29, P14B0b and
T29B0 from synthesis to GDS in about 13 min, then ran the sign-off command
on the four configurations and the project's own checks.  The two
partitions' runs and the own checks started together at 09:41, and each
top's run started when its partition's run had ended (10:19); the two top
runs went side by side, with 79 GB of memory and swap (47 GB and a 32 GB
swap file).

==================  =======  ==================================================
Run                 Verdict  Checks
==================  =======  ==================================================
lpm_partition       PASS     29 passed, ``lock`` included, ``record`` compared
                             (20 of 20)
lpm_partition_b0    PASS     30 passed, ``lock`` and ``frozen`` (7 of 7, the
                             placement included), ``record`` compared (21 of
                             21)
lpm_top             PASS     30 passed, ``lock`` and ``levels`` included,
                             ``record`` compared (20 of 20); ended 13:48
lpm_top_b0          PASS     30 passed, ``lock``, ``frozen`` (7 of 7) and
                             ``levels`` included; figures written to
                             ``runs/signoff.csv``; ended 13:53
own checks          PASS     12 of 12
==================  =======  ==================================================

Figures (sign-off command, this run): partition setup +37.1 ps at SS, hold
+5.97 ps at FF (B0 +1.39 ps with 10 ps of uncertainty); top A0 setup
+43.1 ps, hold +3.7 ps, power 430.21 mW, cell area 8,125.9 um2; top B0
setup +45.5 ps, hold +2.9 ps with 10 ps of uncertainty, cell area
8,132.6 um2, ECO share 0.31% of instances.  The top's mutant run leaves
survivors 7, 12 and 18 (README, section 1).

Memory in use reached the machine's 47 GB with about 12 GB of swap while
both top runs went; at most about five cores were busy then, since each top
run takes its large timing and routing steps one at a time.  The summary
lines are in ``runs/signoff/`` under the commit's name.

The sign-off power of each level on the workload run at TT is given in the
following table in mW, by the groups of the command's power report of this
run (the figures of ``report.json``).  The top's macro group holds its
seven SRAMs and the four partitions, each at its own run's figure.  B0
differs from A0 by less than 0.01 mW at either level.

=================  ==========  ==========
Group              P14         T29
=================  ==========  ==========
clock              1.251       3.100
sequential         1.884       4.889
combinational      2.516       2.595
macro              87.072      419.625
total              92.723      430.208
leakage (within)   1.956       1.049
=================  ==========  ==========

The SRAMs' power is the specification's assumption and the cells' activity
comes from a run without cell delays, so these figures are estimates.
