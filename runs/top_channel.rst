.. ============================================================================
.. top_channel.rst : update and APB wires over the middle partitions
.. ============================================================================

============================================
Top update and APB wires over the partitions
============================================

1 Cause
=======

The update, APB, ``pclk`` and ``presetn`` pins stand on the north edge, and
their flops at the mouth of the central channel, about 180 um further south.
Unbuffered, the wires read 278 to 294 ps of transition at SS on T4's
global routes, and 226 to 253 ps when held to narrow M7, against the 100 ps
limit.  From T8 to T20 the central channel held two islands of 14 rows with
a repeater for each net in each island (300 repeaters) and 1,432 fixed
fillers.  The requirements ask for plain channels of at most 12 um, which
hold wires only, so the islands had to go.

2 Fix
=====

The top owns M7, which runs north to south over the partitions, and the
partitions stop at M6.  M7 at 0.16 um has a fifth of the narrow wire's
resistance (about 0.45 kOhm over 180 um in place of 2.2 kOhm at 12.5
ohm/um), so a strong driver at one end carries the wire without a repeater.
The floorplan now places the 150 pins over the two middle partitions,
either side of the central channel at a pitch of 0.864 um, and gives each of
the 142 read or driven nets a fixed buffer in a strip of four rows along the
north core edge and a fixed buffer in the band's top rows below the same
pin.  The wire between them has a non-default rule of 0.16 um on M7 and is
held to M7; the buffers and the wire are dont_touch.  A BUFx12f drives the
wide wire (the L flavour on ``pclk``) and a BUFx6f takes it.  The eight
unread inputs keep their pins and get no buffer.

Three trials led to the layout, each judged at global route.  T21 and T22
stopped there.

- T21 (strip of 24 rows' height, so that a periodic M6 strap pair fell
  between strip and partitions; rule with width and spacing): the global
  router took every wire off M7, down the channel on M3 or round the next
  channel, with routes up to 750 um.  A rule's spacing made M7 cost more
  than the lower layers.
- T22 (rule with width alone, nets held to M7): all 142 wires ran
  straight on M7 (178 um each, 1,235 um on other layers in total), but the
  6.48 um taken from the band narrowed the neck between the leaf SRAMs and
  the partitions to 19.4 um, and 78 gcell edges overflowed there, at the
  east edge of leaf bank 3.
- T23: the strip is four rows with two rows' gap to the
  partitions, 1.62 um in all, and one more M6 strap pair over the strip
  joins its rails to the M7 straps.  The neck is 24.3 um high.

The detailed router left one violation on T23 after 28 rounds, a jog of a
wide wire against itself below partition 2 (``port_wire_129_long``, metal
spacing on M7).  The detailed route stage now takes up the nets that a
violation names and routes them again, up to three times; one round cleared
it in 8 s.  The partition's route has no violation, so its layout did not
change.

3 Result
========

The following table compares the runs at global route and at the end.  T24
is T23 with the top's hold repair limited to the ends that miss
(``runs/top_cells.rst``) and the RTL of commit 081e517.

==================================  ========  ========  ========  ========  ========
Figure                              T20       T21       T22       T23       T24
==================================  ========  ========  ========  ========  ========
setup WNS at global route (ps)      +9.7      -230.1    -52.4     +29.5     +1.4
setup TNS at global route (ps)      0         -12,473   -368.5    0         0
overflowing gcell edges             6         60        78        14        2
setup WNS, routed (ps)              +28.3     --        --        +36.8     +27.6
hold WNS at FF, routed (ps)         +12.0     --        --        +12.1     +6.3
router violations                   0         --        --        0         0
cells in the channels               1,788     --        --        0         0
standard cells                      69,080    --        --        68,948    66,810
==================================  ========  ========  ========  ========  ========

On the extracted parasitics the worst transition at a port buffer's input
is 59.4 ps at SS on T23 and 59.1 ps on T24 (``port_buffer_140_north/A``, the
driven end of ``upd_ready``'s wire, 32.6 fF), within the 75 ps that B0 asks, so B0 needs
no repeater over a partition.  These figures are the flow's extraction: the
sign-off command's extraction reads 75.8 ps at the same pin on T24 and
T24B0 (``signoff_f98eb1e.rst``, section 2).  The check of the placed top finds no row and
no instance in the channels or the end margins, on T23 and T24.
