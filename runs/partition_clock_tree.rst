.. ============================================================================
.. partition_clock_tree.rst : SRAM clock pins on the partition's tree
.. ============================================================================

==================================
Partition clock tree and SRAMs
==================================

1 Run P5
========

The first clock tree took the 15 SRAM clock pins off the clock net before
the build and hung each on the register tree afterwards, through a buffer
of the nearest ungated leaf's size beside the SRAM, fed from that leaf's
input.  Only four leaf buffers were ungated, all in the south, so the SRAM
buffers were fed from up to 133 um away::

   sram clock: g_group\[0\].u_group.u_filter0.u_ram from the input of clkbuf_leaf_20_clk, 131.4 um away
   sram clock: g_group\[2\].u_group.u_filter1.u_ram from the input of clkbuf_leaf_20_clk, 132.9 um away

Those wires loaded the nets ahead of the leaves with 53 fF, and a BUFx4
drove each SRAM pin's 25 fF, so the SRAM clocks came 30 to 100 ps after the
registers' (about 215 ps at SS), with slews up to 301 ps::

   14   53.2  180.1   64.6 1086.4 ^ clkbuf_2_1__f_clk/Y (BUFx4_ASAP7_75t_L)
    1   25.6   91.5  166.8 1253.2 ^ sram_clock_buffer_3/Y (BUFx4_ASAP7_75t_L)
   worst clock pin slew                     301.3 ps  sram_clock_buffer_14/A

Hold repair then padded the write data into the filter SRAMs with chains of
six buffers, which cost the same paths their setup (+12.7 ps at SS) and took
5.8% of the cell area.

2 Diagnosis and fix
===================

Two trial builds in a scratch session measured where the tree builder puts
the SRAM pins when they stay on the net, once as they are and once behind
a BUFx12f placed at each pin.  Left on the net, the pins came within 25 ps
of the registers' mean arrival at SS (190 to 236 ps against 215 ps), with
33 ps of slew, so this builder balances them as it does the registers, and
a macro tree of their own does not arise here.  The SRAM pins therefore
stay on the clock net (P6).

3 Result
========

The following table compares the two trees after the repair at the clock
tree stage (placement parasitics).

===============================  ========  ========
Figure                           P5        P6
===============================  ========  ========
setup WNS at SS (ps)             +12.7     +29.8
hold WNS at FF (ps)              +6.9      +7.8
worst clock pin slew (ps)        301.3     67.4
register insertion at SS (ps)    193.5     214.9
hold buffer area (%)             5.8       1.9
===============================  ========  ========

The tree's own skew over the registers was 23.9 ps by the builder and
53 ps by the timer with the 5% derates.  The skew that the stage report
gives (148 ps) takes in the clock gates, which the builder clocks up to
123 ps ahead of their registers.
