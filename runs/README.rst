.. ============================================================================
.. README.rst : table of layout runs
.. ============================================================================

==========================
Hornblende-LPM layout runs
==========================

Each run below was made with ``make all`` (or the partition or top target)
on the RTL of its day.  Timing is at placement, with ideal clocks, the
placement estimate of the wires, 5% derates on cells and nets, 10% on the
SRAMs and 28 ps of setup uncertainty.  Figures of the top rest on the
placed partition's views and on the SRAMs' typical-only models, so they are
estimates.  No run has been routed yet, so the DRC column is empty.

The runs are listed in the following table.  WNS and TNS are setup at SS;
hold is the worst hold slack at FF; overflow is that of global placement;
area is the standard-cell area without taps.

=====  =========  ========================  =======  ========  ========  ========  =====  ==========  ==========================
Run    Level      Stage reached             WNS ps   TNS ps    Hold ps   Overflow  DRC    Area um2    Record
=====  =========  ========================  =======  ========  ========  ========  =====  ==========  ==========================
P1     partition  placement, repair         +41.3    0         -7.6      --        --     2,934       `partition_channels.rst`_
P2     partition  placement, repair         +49.7    0         -6.9      --        --     --          `partition_channels.rst`_
P3     partition  placement, repair, views  +47.4    0         -6.1      0.099     --     2,964       `first_synthesis.rst`_
P4     partition  placement, repair, views  +40.2    0         -7.1      0.097     --     2,937       --
T1     top        placement, repair         -39.8    -224.8    +0.8      --        --     --          `top_ports_resets.rst`_
T2     top        placement, repair         +41.0    0         +1.1      --        --     --          `top_ports_resets.rst`_
T3     top        placement, repair         +46.7    0         +0.8      0.100     --     8,612       `top_ports_resets.rst`_
T4     top        placement, repair         +53.7    0         +1.0      0.099     --     8,504       --
=====  =========  ========================  =======  ========  ========  ========  =====  ==========  ==========================

P1 and P2 were made on the partition RTL of the first synthesis, T1 on a
top whose setup unit was still a stub, and P3, T2 and T3 on the full RTL.
P4 and T4 took a new key hash fold in the RTL and put the clock pins on an
M5 track; they decided nothing, and the partition's 7 ps loss is the
spread of another placement.  A dash marks a figure that the run's reports
did not keep.

The SRAM stages of P4 and T4 had the worst setup slacks below at SS.  The
read stage starts at the SRAM's clock, and the address stage ends at its
address, data and enable pins.

==============================  ========  ========
SRAM stage                      Read ps   Address ps
==============================  ========  ========
index, E4 to E5 (partition)     +40.2     +46.4
filter, E6 to E7 (partition)    +109.3    +163.7
leaf, E10 to E11 (top)          +100.2    +77.7
scratch (top)                   +109.7    +66.3
==============================  ========  ========

.. _partition_channels.rst: partition_channels.rst
.. _first_synthesis.rst: first_synthesis.rst
.. _top_ports_resets.rst: top_ports_resets.rst

The index read stage (SRAM read, SEC-DED correction, 12 to 14 cells) sets
the partition's worst slack at P4.

Pictures of the placed levels (P4 and T4), with the placement density over
them: ``lpm_partition.png`` and ``lpm_top.png``.
