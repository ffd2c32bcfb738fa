.. ============================================================================
.. partition_channels.rst : where the partition's SRAM columns leave room
.. ============================================================================

=====================================
Partition SRAM columns and channels
=====================================

1 Run P1
========

The first floorplan gave each group a column of its own: the two filter
SRAMs mirrored along the north edge, 10.08 um apart with their pins facing
each other, and the three index SRAMs below them.  The columns were spread
over the core, which left 16.8 um between neighbouring columns and only
5.8 um of rows in each pin channel once the 2.16 um halos were cut out.

Timing met at placement, but the picture showed the group logic in the
gaps between the columns, where no SRAM has pins, and almost none in the
channels.  Every read and address wire ran over an SRAM on M5 and M6 from
its channel to the gap.  The index read stage had the least slack::

   index (E4 to E5)                             41.3         46.5
   filter (E6 to E7)                            52.6        114.7
      41.3     12  g_group[1].u_group.g_index[2].u_index.u_ram/rd_out[40] g_group[1].u_group.slots_e5[2][22]$_DFF_P_/D

2 Fix
=====

The columns now take the whole core width.  The backs of neighbouring
SRAMs touch, the outer SRAMs lie flush with the west and east core edges,
and all the free width goes into the three channels, 21 um each.  The
placer then put each group's read logic into its channel, next to the pins.

3 Result
========

The following table compares the two runs on the same netlist.

========================  ======  ======
Figure at SS              P1      P2
========================  ======  ======
setup WNS (ps)            +41.3   +49.7
index read slack (ps)     +41.3   +232.0
filter read slack (ps)    +52.6   +70.4
filter address (ps)       +114.7  +177.4
hold WNS at FF (ps)       -7.6    -6.9
========================  ======  ======

The hold misses of both runs are shift paths between scan flops, left for
the repair after the clock tree.  Routing congestion in the channels is not
known yet: no global route was run.
