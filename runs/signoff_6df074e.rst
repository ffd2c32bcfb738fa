.. ============================================================================
.. signoff_6df074e.rst : the sign-off runs of commit 6df074e
.. ============================================================================

========================
Sign-off runs of 6df074e
========================

1 The make signoff run
======================

``make signoff SIGNOFF_RECORD=lpm_top_b0`` ran on a clean checkout of
commit 6df074e with an empty ``build/``, from 02:15.  The checkout stood
beside the locked limits, so each run's ``lock`` check compared them.  The
target rebuilt both levels from synthesis to GDS, the partition's B0 and
the top's B0, in 11 min 44 s.  The rebuilt layouts are P14, T29, P14B0b
and T29B0.  Their routed netlists and DEFs are equal byte for byte to
those of the build of commit 261b018 on which each level's sign-off run
was made on its own (``config_writes.rst``, section 5).  Commit 6df074e
changes only unit benches, records and documents after 261b018.

The run did not end.  The partition's run passed, and the A0 top's run
started at 02:56 beside the partition's B0 run and the own checks, which
passed.  At 05:31, 2 h 36 min into the A0 top's run, a watch script that
was to stop the target's later B0 top run matched the target's own
command line, which names that run, and stopped the whole target.  The A0
top's run had then passed 21 checks and was running ``macros``,
``exceptions``, ``constrained``, ``clocks``, ``sdc``, ``ir`` and
``routing``; it wrote no verdict.  The target's B0 top run never started.
So this run is not the one ``make signoff`` that signs off the commit.

==================  =========  =============================================
Run                 Verdict    Checks
==================  =========  =============================================
lpm_partition       PASS       29 passed, ``lock`` included, ``record``
                               compared (20 of 20), 1,725 s
lpm_partition_b0    PASS       30 passed, ``lock`` included, frozen layout
                               with its placement (7 of 7), ``record``
                               compared (21 of 21), 3,531 s
lpm_top             stopped    21 passed, ``lock`` included, when stopped
                               at 9,339 s; no verdict
lpm_top_b0          not run    --
own checks          PASS       12 of 12
==================  =========  =============================================

The summary lines are in ``runs/signoff/`` under the commit's name.  The
figures of the two partition runs equal those in ``runs/signoff.csv``, and
the own checks' result lines equal those of commit 261b018.

2 Durations
===========

The parts of the run took the following times on this machine.  The A0
top's run took 2 h 40 min in release 1.1's run (``signoff_b1f4e8b.rst``)
and the B0 top's 2 h 33 min; here the A0 top's first 21 checks took
2 h 13 min against 1 h 38 min there.

==============================  ==========================================
Part                            Time
==============================  ==========================================
layout of A0 and B0             11 min 44 s
``lpm_partition``               28 min 54 s (1,725 s of checks)
``lpm_top``                     stopped after 2 h 36 min; its checks up to
                                ``corners`` took 7,969 s
``lpm_partition_b0``            59 min, beside the A0 top
own checks                      about 37 min, after the partition's B0 run
==============================  ==========================================

The A0 top's checks run one at a time for the last hour or so (one timing
tool on one thread).  The machine's memory in use stayed mostly between
18 and 28 GB during the A0 top's run, at most 32.6 GB, with the partition's
B0 run and the own checks beside it.

3 The B0 top's run on the same build
====================================

After the target stopped, the B0 top's configuration was run on its own on
the same build (``signoff run signoff/lpm_top_b0.toml --record -j 8`` with
an output folder of its own), from 05:31, to give T29B0 its first whole
run.  From 06:32 a second run of the A0 top's configuration (``-j 6``)
ran beside it, to see whether the two top runs can share the machine with
32 GB of swap added.  Both were stopped at 07:32, before their ends, since
the B0 run would not have ended in the time left; neither wrote a verdict.

==================  =========  =============================================
Run                 Verdict    Checks
==================  =========  =============================================
lpm_top_b0          stopped    17 passed in 2 h 1 min, ``lock``, ``frozen``
                               (7 of 7), ``bench``, ``mutants``, ``lvs``,
                               ``drc``, ``power`` and ``grid`` among them
lpm_top (second)    stopped    11 passed in 1 h, ``lock``, ``bench``,
                               ``coverage`` and ``mutants`` among them
==================  =========  =============================================

With both runs going, memory in use reached the machine's 47 GB and 11 GB
of swap were taken, and neither run failed for it.  The B0 run's checks
went slower: ``lvs`` ended at 4,722 s and ``drc`` at 6,787 s, against
1,552 s and 4,003 s in release 1.1's run, where it ran alone.  Whether
the two top runs side by side end sooner than one after the other was not
measured.  The summary lines are in ``runs/signoff/`` under the commit's
name.
