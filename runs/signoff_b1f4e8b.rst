.. ============================================================================
.. signoff_b1f4e8b.rst : the clean sign-off run of commit b1f4e8b
.. ============================================================================

===================================
Sign-off of both revisions, b1f4e8b
===================================

1 Run
=====

``make signoff "SIGNOFF_RECORD=lpm_partition_b0 lpm_top_b0"`` ran on a
clean checkout of commit b1f4e8b with an empty ``build/``, from 04:50 to
10:26 (5 h 36 min).  It rebuilt both levels from synthesis to GDS, the partition's B0
and the top's B0, and ran the sign-off command on the partition, then on
the A0 top beside the partition's B0 and the own checks, then on the B0
top.  The rebuilt layouts are P14, T28, P14B0b and T28B0.  The routed
netlists and DEFs of P14, T28 and T28B0 are equal byte for byte to those
of the working build, made on commit ad373c5, and those of P14B0b to the
build of its margin trial (``top_resets.rst``, section 5).

The partition's B0 (P14B0b) and the B0 top had no figures in
``runs/signoff.csv`` for these layouts, so both were named in
``SIGNOFF_RECORD``: their runs wrote their figures to the file instead of
comparing them, and their ``record`` check was not applicable.  Those
figures are committed with this record.  The A0 runs compared their
figures with the file.

The checkout had no locked copy of the limits beside it, so the ``lock``
check of each run was not applicable.  The same check was run alone
(``--only lock``) on each of the four configurations in a checkout of the
same commit with the locked copy beside it, and passed in each: 3 of 3
items for A0 and 2 of 2 for B0 at both levels.

The verdicts are given in the following table.  The summary lines of each
run are in ``runs/signoff/`` under the commit's name.

==================  =======  ===============================================
Run                 Verdict  Checks
==================  =======  ===============================================
lpm_partition       PASS     28 passed, ``record`` compared
lpm_partition_b0    PASS     28 passed, frozen layout included, ``record``
                             written, not compared
lpm_top             PASS     29 passed, ``record`` compared
lpm_top_b0          PASS     29 passed, frozen layout included, ``record``
                             written, not compared
own checks          PASS     12 of 12 (scan of both levels, four-state
                             reset simulation, flat timing of A0 and B0,
                             clock slew of both levels, shares of both
                             levels in both revisions, channels)
==================  =======  ===============================================

A0 and B0 are signed off at both levels.  This commit is release 1.1.

2 Figures
=========

The main figures of the runs are given in the following table, with those
of release 1.0 (``signoff_d743251.rst``) beside them.

==============================  ==========  ==========  ==========  ==========
Figure                          P14         P14B0b      T28         T28B0
==============================  ==========  ==========  ==========  ==========
setup slack at SS (ps)          +37.1       +37.1       +47.8       +44.7
hold slack at FF (ps)           +5.97       +1.39       +2.7        +1.6
worst slew at SS (ps), limit    69.4, 100   67.8, 75    83.3, 100   74.7, 75
static drop VDD / VSS (%)       0.76/0.86   0.76/0.86   0.69/0.73   0.69/0.73
power (mW)                      92.72       92.72       429.79      429.80
wire length (um)                273,429     273,432     803,330     803,434
cell area (um2)                 3,042.5     3,043.1     8,140.9     8,150.0
ECO share                       --          0.00051     --          0.00354
==============================  ==========  ==========  ==========  ==========

Against release 1.0 (P11, P11B0, T24, T24B0b) the cell area falls by
64.8 um2 in the partition and by 1,025.3 um2 at the top, and the power by
0.19 mW and 1.51 mW; the setup slack at SS is +37.1 ps against +55.0 ps in
the partition and +47.8 ps against +15.1 ps at the top.

The hold slacks of B0 are read with its 10 ps of uncertainty.  The
partition's B0 hold of +1.39 ps is a removal check, from the partition's
reset synchronizer through its bypass to the reset pin of
``g_group[2].u_group.seed[0][27]`` (``top_resets.rst``, section 5).

The own checks read, for the top's flat timing of A0, hold +5.2 ps at FF
at the top's cells and +6.2 ps in each partition; for B0 in every one of
the four placements, hold +5.2 ps at the top's cells and +3.1 ps in each
partition at FF, and no pin over 75 ps on the flow's parasitics (72.4 ps
worst, ``load_slew25616/A``); the partition's inputs arrive 39.7 ps or
more after its registers' mean clock at FF, against the 15 ps assumed; and
for the clock pins 68.5/53.5/50.6 ps (partition) and 65.6/42.6/31.2 ps
(top) at SS/TT/FF in both modes.  The shares are 5.5% SLVT and 1.46%
hold-buffer area (584 cells) in the partition, 12.9% and 0.65% (611) at
the top, and in B0 5.5% and 1.48% (592), 12.9% and 0.76% (733).

3 Power
=======

The power check's figures of each level's A0 run, on the same workload
run at TT as in release 1.0, are given in the following table in mW, by
the groups of the command's report (the figures of ``report.json`` of each
run).  The top's macro group holds its seven SRAMs and the four partitions,
each at its own run's figure.

=================  ========  ========  ========  ========
Group              P11       P14       T24       T28
=================  ========  ========  ========  ========
clock              1.359     1.251     3.149     2.670
sequential         1.890     1.884     5.024     4.913
combinational      2.590     2.516     2.753     2.576
macro              87.071    87.072    420.379   419.633
total              92.910    92.723    431.306   429.792
leakage (within)   1.963     1.956     1.091     1.065
=================  ========  ========  ========  ========

The command's lines for the totals read::

   lpm_partition  power total | 92.72 mW on the run test=workload, mode func, corner TT
   lpm_top        power total | 429.8 mW on the run test=workload, mode func, corner TT

The B0 runs read 92.72 mW (partition) and 429.80 mW (top).

4 Not checked here
==================

The power and drop figures rest on the SRAMs' typical-only models and are
estimates, as the sign-off command notes.  ASAP7 has no LVS deck: the LVS
check traces the GDS's metal and vias to the cells' pins and the
partitions' pins, and extracts no device.  The B0 figures were written,
not compared.
