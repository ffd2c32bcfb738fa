.. ============================================================================
.. README.rst : table of layout runs
.. ============================================================================

==========================
Hornblende-LPM layout runs
==========================

Each run below was made with ``make all`` (or a level's stage target) on
the RTL of its day.  Timing of a placed run is at placement, with ideal
clocks and the placement estimate of the wires; of a run that stopped at
the clock tree or the global route, on that stage's estimates; and of a
routed run, on extracted parasitics after filling.  All take 5% derates on
cells and nets, 10% on the SRAMs and 28 ps of setup uncertainty.  Figures
of the top rest on the partition's views and on the SRAMs' typical-only
models, so they are estimates.

The runs are listed in the following table.  WNS and TNS are setup at SS;
hold is the worst hold slack at FF, with its 5 ps uncertainty; overflow is
that of global placement for placed runs, and for routed runs the gcell
edges of the global route over their real capacity; DRC is the detailed
router's violation count; area is the standard-cell area without taps and
fillers.

======  =========  ===========================  =======  ========  ========  ========  =====  ==========  ==============================
Run     Level      Stage reached                WNS ps   TNS ps    Hold ps   Overflow  DRC    Area um2    Record
======  =========  ===========================  =======  ========  ========  ========  =====  ==========  ==============================
P1      partition  placement, repair            +41.3    0         -7.6      --        --     2,934       `partition_channels.rst`_
P2      partition  placement, repair            +49.7    0         -6.9      --        --     --          `partition_channels.rst`_
P3      partition  placement, repair, views     +47.4    0         -6.1      0.099     --     2,964       `first_synthesis.rst`_
P4      partition  placement, repair, views     +40.2    0         -7.1      0.097     --     2,937       --
P5      partition  clock tree, repair           +12.7    0         +6.9      --        --     3,186       `partition_clock_tree.rst`_
P6      partition  detailed route               +16.8    0         +11.7     0         8      3,098       `partition_route.rst`_
P7      partition  GDS, views                   +30.3    0         +9.0      0         0      3,099       `partition_route.rst`_
P8      partition  GDS, views                   +24.5    0         +12.7     0         0      3,107       `partition_route.rst`_
P9      partition  GDS, views                   +46.4    0         +8.6      0         0      3,109       `partition_route.rst`_
P10     partition  GDS, views                   +29.6    0         +9.4      0         0      3,095       `partition_route.rst`_
P11     partition  GDS, views                   +45.5    0         +9.1      0         0      3,107       `top_port_buffers.rst`_
P11B0   partition  B0 ECO, GDS, sign-off        +53.6    0         +6.1      --        0      3,108       `partition_b0.rst`_
P12     partition  GDS, views                   +31.0    0         +11.1     --        0      3,085       `partition_input_delay.rst`_
P12B0   partition  B0 ECO, GDS, views           +31.0    0         +6.1      --        0      3,085       `partition_input_delay.rst`_
P13     partition  GDS, views                   +30.7    0         +4.6      --        0      --          `top_resets.rst`_
P14     partition  GDS, views, sign-off         +27.4    0         +6.2      --        0      3,043       `top_resets.rst`_
P14B0   partition  B0 ECO, GDS, sign-off        +27.4    0         +5.1      --        0      3,046       `top_resets.rst`_
P14B0b  partition  B0 ECO, GDS, sign-off        +27.4    0         +3.1      --        0      3,043       `top_resets.rst`_
T1      top        placement, repair            -39.8    -224.8    +0.8      --        --     --          `top_ports_resets.rst`_
T2      top        placement, repair            +41.0    0         +1.1      --        --     --          `top_ports_resets.rst`_
T3      top        placement, repair            +46.7    0         +0.8      0.100     --     8,612       `top_ports_resets.rst`_
T4      top        placement, repair            +53.7    0         +1.0      0.099     --     8,504       `top_channel.rst`_
T5      top        placement, repair            +45.2    0         +0.9      --        --     --          `top_channel.rst`_
T6      top        global placement, stopped    --       --        --        --        --     --          `top_channel.rst`_
T7      top        placement, check failed      --       --        --        --        --     --          `top_channel.rst`_
T8      top        placement, repair            +61.7    0         +1.0      --        --     --          `top_channel.rst`_
T9      top        global route                 +9.2     0         +11.1     0         --     9,086       `top_clock_route.rst`_
T10     top        global route                 +7.9     0         +10.9     --        --     --          `top_clock_route.rst`_
T11     top        detailed route               -21.6    --        +10.9     1         0      --          `top_clock_route.rst`_
T12     top        GDS                          +12.9    0         +11.2     0         0      9,074       `top_clock_route.rst`_
T13     top        GDS                          -54.0    -54.0     +11.6     0         0      9,082       `top_partition_reset.rst`_
T14     top        GDS                          +37.2    0         +5.3      0         0      9,206       `top_partition_reset.rst`_
T15     top        GDS                          +42.0    0         +8.9      0         0      9,304       `top_partition_reset.rst`_
T16     top        GDS                          +17.6    0         +12.1     0         0      9,336       `top_partition_reset.rst`_
T17     top        GDS                          +34.2    0         +11.9     0         0      9,266       `top_port_buffers.rst`_
T18     top        GDS                          +14.4    0         +12.9     0         0      9,304       `top_port_buffers.rst`_
T19     top        GDS, sign-off                +14.4    0         +12.9     0         0      9,304       `top_signoff.rst`_
T20     top        GDS, sign-off                +28.3    0         +12.0     0         0      9,272       `top_signoff.rst`_
T21     top        global route                 -230.1   -12,473   +10.4     60        --     --          `top_channel.rst`_
T22     top        global route                 -52.4    -368.5    +12.6     78        --     --          `top_channel.rst`_
T23     top        GDS                          +36.8    0         +12.1     14        0      9,226       `top_channel.rst`_
T24     top        GDS, sign-off                +27.6    0         +6.3      2         0      9,166       `top_cells.rst`_
T24B0   top        B0 ECO, GDS, sign-off        +27.7    0         +5.1      --        0      9,172       `top_b0.rst`_
T24B0b  top        B0 ECO, GDS, sign-off        +27.6    0         +5.1      --        0      9,173       `top_b0.rst`_
T25     top        GDS                          +19.8    0         -11.1     --        0      9,111       `partition_input_delay.rst`_
T25B0   top        B0 ECO, GDS                  +19.8    0         +5.2      --        0      9,117       `partition_input_delay.rst`_
T26     top        GDS                          +19.9    0         +1.2      --        0      --          `top_resets.rst`_
T27     top        GDS                          +27.2    0         -2.2      --        0      8,300       `top_resets.rst`_
T28     top        GDS, sign-off                +39.7    0         +5.2      --        0      8,141       `top_resets.rst`_
T28B0   top        B0 ECO, GDS, sign-off        +39.7    0         +5.1      --        0      8,150       `top_resets.rst`_
T29     top        GDS, sign-off                +51.5    0         +5.1      --        0      8,126       `config_writes.rst`_
T29B0   top        B0 ECO, GDS                  +51.5    0         +5.1      --        0      8,133       `config_writes.rst`_
======  =========  ===========================  =======  ========  ========  ========  =====  ==========  ==============================

P1 and P2 were made on the partition RTL of the first synthesis, T1 on a
top whose setup unit was still a stub, and P3, T2 and T3 on the full RTL.
P4 and T4 took a new key hash fold in the RTL and put the clock pins on an
M5 track; the partition's 7 ps loss is the spread of another placement.
P5 to P11 add the clock tree, routing, fill and GDS, and the partition's
views from the routed layout; T5 to T18 do the same for the top on those
views.  P9 and T15 took the reset bypass built from kit cells in the RTL,
P10 and T17 a buffer at each scan output, and P11 and T18 free test
controls and held port buffers.  T19 is T18 with each port's net renamed
in the fill stage, and T20 lays the top's M7 straps on the partitions'
pitch.  T21 to T23 run the update and APB wires on wide M7 over the
middle partitions in place of the channel islands, and T24 takes the RTL of
commit 081e517 and limits the top's hold repair to the ends that miss.
P11B0 and T24B0 are revision B0 of each level, ECOs on P11 and T24; their
hold is at FF with the 10 ps uncertainty of B0.  T24B0b is T24B0 with the
drivers of the wide M7 wires given their SLVT cells (``top_b0.rst``,
section 1.1).  P11B0's timing is the sign-off command's, T24B0's and
T24B0b's the layout tool's.  The sign-off runs of P11,
T24 and their B0 are recorded in ``signoff_t24.rst`` (commit bc6c453) and
``signoff_f98eb1e.rst`` (commit f98eb1e), which rebuilt the
same four layouts, and ``signoff_d743251.rst`` (commit d743251, release
1.0), which rebuilt P11, T24, P11B0 and T24B0b.
P12 takes the partition's minimum input delay of 15 ps, and T25 is the top
on P12's views.  P12B0 and T25B0 are their B0 ECOs.  Their timing is the
layout tool's, and T25 misses hold at the update port.  T26 to T28 take the
RTL without datapath resets (commit 4efa784 and later), T27 and T28 the
SLVT BUFx24 drivers of the wide wires, and P13 and P14 limit the
partition's hold repairs to the ends that miss.  P14 and T28 add the fill
stage's hold repair on the extracted wires, and P14B0 and T28B0 are their
B0 ECOs (``top_resets.rst``).  P14B0b repairs the partition's B0 hold to
3 ps beyond its uncertainty, not 5 ps; the top's ECO on its views gives
T28B0 again.  Their timing is the layout tool's.
T29 takes the RTL of commit 73f2a5a, whose configuration writes take
effect in their idle slot (``config_writes.rst``), on P14's views, and
T29B0 is its B0 ECO on P14B0b's views.  P14 and P14B0b rebuilt on that
commit are unchanged.  Their timing is the layout tool's.  The
``make signoff`` run of commit 6df074e rebuilt all four equal byte for byte
(``signoff_6df074e.rst``), and the one of commit 96046c5 signed them off
(``signoff_96046c5.rst``).
P11, T24, P11B0 and T24B0b are the layouts of release 1.0, and P14, T28,
P14B0b and T28B0 those of release 1.1, and P14, T29, P14B0b and T29B0
those of release 1.2.  A dash marks a figure that the run's
reports did not keep, or that the run did not reach.

The SRAM stages of P11 and T24 had the worst setup slacks below at SS.  The
read stage starts at the SRAM's clock, and the address stage ends at its
address, data and enable pins.

==============================  ========  ==========
SRAM stage                      Read ps   Address ps
==============================  ========  ==========
index, E4 to E5 (partition)     +54.0     +45.5
filter, E6 to E7 (partition)    +71.7     +69.7
leaf, E10 to E11 (top)          +114.5    +86.0
scratch (top)                   +83.4     +44.0
==============================  ========  ==========

.. _partition_channels.rst: partition_channels.rst
.. _first_synthesis.rst: first_synthesis.rst
.. _top_ports_resets.rst: top_ports_resets.rst
.. _partition_clock_tree.rst: partition_clock_tree.rst
.. _partition_route.rst: partition_route.rst
.. _top_channel.rst: top_channel.rst
.. _top_clock_route.rst: top_clock_route.rst
.. _top_partition_reset.rst: top_partition_reset.rst
.. _top_port_buffers.rst: top_port_buffers.rst
.. _top_signoff.rst: top_signoff.rst
.. _partition_b0.rst: partition_b0.rst
.. _top_cells.rst: top_cells.rst
.. _config_writes.rst: config_writes.rst
.. _top_b0.rst: top_b0.rst
.. _partition_input_delay.rst: partition_input_delay.rst
.. _top_resets.rst: top_resets.rst

The index address stage (the seeded hash into the index SRAMs) sets the
partition's worst slack at P11; the top's worst path runs from the lookup
port into its first flops.

Pictures of the routed levels (P14 and T29), signal wires only:
``lpm_partition.png`` and ``lpm_top.png``.
