.. ============================================================================
.. partition_input_delay.rst : minimum input delay of the partition, P12
.. ============================================================================

=========================================
Partition minimum input delay (P12, T25)
=========================================

1 Cause
=======

P11 holds 1,186 hold buffers (101.2 um2).  Its constraints set a minimum
input delay of 0 ps at the ``bc_`` and ``scan_in`` ports, so a port flop
beside its pin meets hold only through buffers (``top_cells.rst``, section
2.2).  Counted by the start of each buffer's fan-in, 758 of them stand
behind these ports.

2 Derivation
============

The flat check now reports, for each placement, the earliest arrival at the
partition's clocked inputs less its registers' mean early clock, and the
shortest launch from a top register.  On release 1.0 (P11 in T24) it read
at FF in functional mode::

   u_part1  inputs   55.0 ps after the registers' mean clock (249.1 ps) at u_part1/bc_wdata[178],
            shortest launch 50.0 ps (clock-to-output 40.0, wire and buffers 10.0) at u_part1/bc_valid
   u_part2  inputs   63.7 ps after the registers' mean clock (248.0 ps) at u_part2/bc_wdata[75],
            shortest launch 50.1 ps (clock-to-output 38.0, wire and buffers 12.1) at u_part2/bc_wdata[81]

The shortest launch of 50.0 ps, less the 30 ps skew allowance and a 5 ps
margin for the scan flops that the top's datapath registers are to become,
gives 15 ps (Hornblende-LPM partition interface, section 4).  Shift mode
reads the same figures.

3 Trials
========

Each trial rebuilt the partition from synthesis with one value of the
delay in both modes, with the flow otherwise unchanged.  The last row also
limited the partition's hold repairs to the ends that miss the margin, as
the top's and the B0 repairs are.  The counts are given in the following
table.

===============================  ============  ==============  ===========
Minimum input delay              Hold buffers  Behind ports    Hold at FF
===============================  ============  ==============  ===========
0 ps (P11)                       1,186         758             +9.1 ps
10 ps                            1,103         656             +9.0 ps
15 ps (P12)                      992           569             +11.1 ps
25 ps                            914           349             +9.3 ps
40 ps                            645           198             +11.3 ps
15 ps, misses only               580           488             +4.6 ps
===============================  ============  ==============  ===========

At 15 ps the repair after the clock tree still mends 318 ends that miss on
the placement's estimate, most of them port flops, because the partition's
own timing takes its registers' spread of clock arrival (about 17 ps at FF
between the reference register's early and a port flop's late arrival) on
top of the input delay.  The rest of the buffers pad ends that already meet
the margin.  No delay that the derivation supports brings the count to
600.

The top rebuilt on the last trial's views passed flat A0 hold in both modes,
with +4.6 ps inside each partition and +1.9 ps at the top's own ends at FF,
and +16.7 and +3.4 ps at SS.  That top's own final timing read -1.1 ps of
hold at FF.  Its B0 was not made.

4 Result
========

P12 is the partition with the 15 ps delay, T25 the top on its views, and
P12B0 and T25B0 their B0 ECOs.  The figures are given in the following
table.  Slack of the levels is the flow's, on its extracted parasitics.

====================================  ==========  ==========
Figure                                P11, T24    P12, T25
====================================  ==========  ==========
partition hold buffers                1,186       992
partition hold buffer area            101.2 um2   86.7 um2
partition cells                       22,079      21,856
partition setup at SS                 +45.5 ps    +31.0 ps
partition hold at FF                  +9.1 ps     +11.1 ps
B0 partition cells touched            21          7
top cells                             66,810      66,180
top hold buffers                      575         294
top setup at SS                       +27.6 ps    +19.8 ps
top hold at FF                        +6.3 ps     -11.1 ps
====================================  ==========  ==========

The sign-off command's slack and electrical checks on P12 pass, with setup
+39.9 ps at SS and hold +11.0 ps at FF.

Flat timing of A0 (T25 with P12 in all four placements) gives hold at FF of
+11.1 ps inside each partition and at SS +21.3 to +21.4 ps, but the top's
own ends miss: -11.6 ps at FF and -9.8 ps at SS, from ``upd_data[29]`` to
``u_setup.u_command.beat[29]``, as T25's own final timing does (-11.1 ps at
FF), where its global route read +5.0 ps.  Flat timing of B0 (T25B0 with
P12B0) passes, with hold at FF of +5.2 ps at the top and +6.1 ps in each
partition, and at SS +8.5 and +16.3 to +16.4 ps.  The input figures of T25
at FF are given in the following table, in ps.

=========  ======================  ===============  ================
Placement  Earliest arrival        Shortest launch  Pin of launch
=========  ======================  ===============  ================
u_part0    68.7 (``scan_in[3]``)   108.4            ``bc_key[1]``
u_part1    49.7 (``bc_key[6]``)    47.9             ``bc_key[6]``
u_part2    56.4 (``bc_sel``)       52.2             ``bc_sel``
u_part3    70.0 (``bc_key[6]``)    70.7             ``bc_key[6]``
=========  ======================  ===============  ================

On T25 the shortest launch less the allowance is 17.9 ps, so 15 ps holds.

The top rebuilt by the same flow on P11's views reproduces T24 (66,810
cells, setup +27.6 ps, hold +6.3 ps), so T25's miss follows from P12's
views, through the top's clock tree and repairs, and not from the flow's
run to run spread.  The failing path lies in the top alone, from the
update port over the wide M7 wire to its flop.

5 Unchecked
===========

The cause of T25's hold miss at the update port is not diagnosed.  Flat
timing was run for the last trial only, whose partition alone keeps 4.6 ps
of hold at FF.  The top's datapath registers have not yet become
scan flops, so the figures must be derived again on that layout.
