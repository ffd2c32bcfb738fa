.. ============================================================================
.. signoff_f98eb1e.rst : the clean sign-off run of commit f98eb1e
.. ============================================================================

===================================
Sign-off of both revisions, f98eb1e
===================================

1 Run
=====

``make signoff SIGNOFF_RECORD=lpm_top_b0`` ran on a clean checkout of commit
f98eb1e with an empty ``build/``, from 07:09 to 11:36 (4 h 27 min).  It
rebuilt both levels from synthesis to GDS, the partition's B0 and the top's
B0 (three ECO passes), and ran the sign-off command on the partition, then
on the A0 top beside the partition's B0 and the own checks, then on the B0
top.  The rebuilt layouts are P11, T24, P11B0 and T24B0: the routed
netlists of both tops are equal byte for byte to those of the runs recorded
in ``top_cells.rst`` and ``top_b0.rst``.

``runs/signoff.csv`` held no figures of the B0 top, and the sign-off
command fails a run whose figures are not recorded.  The B0 top was
therefore named in ``SIGNOFF_RECORD``: its run wrote its 19 figures to the
file instead of comparing them, and its ``record`` check was not applicable.
Those figures are committed with this record, so the next run compares
them.  Every other run compared its figures with the file.

The verdicts are given in the following table.  The summary lines of each
run are in ``runs/signoff/`` under the commit's name.

==================  =======  ===============================================
Run                 Verdict  Checks
==================  =======  ===============================================
lpm_partition       PASS     28 passed
lpm_partition_b0    PASS     29 passed, frozen layout included
lpm_top             PASS     29 passed, ``record`` compared
lpm_top_b0          FAIL     28 passed, ``electrical`` failed, ``record``
                             written, not compared
own checks          PASS     10 of 10 (scan of both levels, reset, flat
                             timing of A0 and B0, clock slew of both
                             levels, shares of both levels, channels)
==================  =======  ===============================================

A0 is signed off at both levels, and B0 at the partition.  The B0 top is
not signed off, so the target ended with an error and release 1.0 is not
named.

2 The B0 top's miss
===================

The electrical check failed on one pin in both modes at SS::

   FAIL  electrical   11 of 13 items passed, 2804 s
           fail slew/func/SS: 1 pins over; worst port_buffer_140_north/A 0.07579 ns (at most 0.075)
           fail slew/shift/SS: 1 pins over; worst port_buffer_140_north/A 0.07579 ns (at most 0.075)

The pin is the far end of ``port_wire_140_long``, the output ``upd_ready``'s
wire on wide M7 over a middle partition, driven by the fixed
``port_buffer_140_south`` (BUFx12f) in the band and received by
``port_buffer_140_north`` (BUFx6f) in the strip along the north core edge.
The ECO judged slew on the flow's extracted parasitics, on which the worst
pin of T24B0 read 73.7 ps (own flat check) and the wide wires at most
59.1 ps in A0; the sign-off command extracts the layout itself, and on its
parasitics this wire reads 75.8 ps.  The ECO left the net as it was.  A probe
(a scratch script, not kept in the repository)
that read the sign-off command's SS parasitics of both tops into the timer
with the func constraints gave the same 75.8 ps at this pin in A0 and in
B0, with 17.0 fF of wire on the net, 26.9 ps at the driver's output and
35.8 ps at its input; the wire of ``upd_valid`` beside it reads 69.7 ps.
So the A0 wire already misses the 75 ps that it must meet in A0, by
0.8 ps, and the A0 run passes only because its limit is 100 ps.

The two extractions disagree on this wire.  Both run the platform's RC
rules on the routed database, in which the net carries the non-default rule
``wide_m7`` (0.16 um on M7) and its M7 segment is 172.3 um long.  In the
flow's SPEF the net has 622 ohm and 31.4 fF, about 480 ohm of it on the
M7 segment; in the sign-off command's SS SPEF it has 2,355 ohm and 17.0 fF,
2,157 ohm of it on that one M7 segment, 12.5 ohm/um, the rate of a
minimum-width M7 wire.  The command's extraction thus takes the wire at the
default width, a fifth of its drawn width.  This is a fault of the command
for this design, not of the layout, so the two slew items stand in
``signoff/pending`` as ``tool:`` rows, added after this run, and the own flat
check of B0 stands in: it holds every pin to 75 ps on the flow's parasitics
and passes, 73.7 ps worst.  Under those rows the command's verdict on this
layout would be SIGNOFF OPEN, which is not a sign-off; no run with the rows
was made.  A stronger south driver on the wide wires (a resize, which B0's
[frozen] table allows, and the same size in the A0 floorplan) would meet
75 ps on the command's reading as well, but was not tried; it needs layout
runs and whole sign-off runs of about two hours each.

3 Figures
=========

The main figures of the runs are given in the following table.

==============================  ==========  ==========  ==========  ==========
Figure                          P11         P11B0       T24         T24B0
==============================  ==========  ==========  ==========  ==========
setup slack at SS (ps)          +55.0       +53.6       +15.1       +17.4
hold slack at FF (ps)           +9.0        +6.05       +5.4        +2.8
worst slew at SS (ps), limit    74.1, 100   69.4, 75    88.8, 100   75.8, 75
static drop VDD / VSS (%)       0.76/0.86   0.76/0.86   0.69/0.73   0.69/0.73
power (mW)                      92.9        92.9        431.3       431.3
wire length (um)                272,830     272,860     945,700     945,826
cell area (um2)                 3,107.3     3,107.7     9,166.2     9,172.0
ECO share                       --          0.00095     --          0.00217
==============================  ==========  ==========  ==========  ==========

The hold slacks of B0 are read with its 10 ps of uncertainty.  The own
checks read, for the top's flat timing of A0, setup +23.0 ps at SS and hold
+6.3 ps at FF in shift mode and +7.1 ps in func mode; for B0 in every one of
the four placements, setup +45.5 ps in the partition and +23.3 ps at the
top's cells, hold +6.1 ps and +5.2 ps at FF, and no pin over 75 ps on the
flow's parasitics; and for the clock pins 61.6/51.6/48.0 ps (partition) and
66.6/43.4/37.1 ps (top) at SS/TT/FF in both modes.

4 Not checked here
==================

The B0 top's figures were written, not compared.  The power and drop
figures rest on the SRAMs' typical-only models and are estimates, as the
sign-off command notes.  ASAP7 has no LVS deck: the LVS check traces the
GDS's metal and vias to the cells' pins and the partitions' pins, and
extracts no device.
