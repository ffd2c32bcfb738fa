.. ============================================================================
.. top_port_buffers.rst : test mode slew and port buffers at sign-off
.. ============================================================================

=====================================
Test mode slew and port buffers
=====================================

1 Run T17
=========

The sign-off run on T17 (slack and electrical only) met setup and hold at
every corner and in both modes (+34.8 ps and +11.8 ps, within 1 ps of the
flow's own figures), and failed two electrical items::

   fail slew/func/SS: 3 pins over; worst load_slew36649/A 0.1135 ns (at most 0.1), load_slew36532/Y 0.1112 ns (at most 0.1)
   fail port_buffers: 11 ports meet logic with no buffer or pad between: lk_key[10], lk_key[11], lk_key[12], lk_key[14], lk_key[17] and 6 more

The three slow pins lie on the buffer tree of ``test_mode``::

   load_slew36532 (BUFx2_ASAP7_75t_R) <- net35355
   load_slew36530 (BUFx10_ASAP7_75t_R) <- net35354
   load_slew36529 (BUFx3_ASAP7_75t_R) <- test_mode

The flow read both modes' constraints with ``test_mode`` under case
analysis, and its timer gives a constant net no slew (18 ps against
sign-off's 113 ps on the same pin), so the design repair never saw these
nets.  Sign-off checks their slew all the same.

The eleven lookup key pins had got a buffer from the port buffering of
detailed placement, but the setup repair after it took them out again.

2 Fix
=====

The flow now leaves ``test_mode`` free, as it did ``scan_en``, so the repairs
see both nets; the partition's timing views still hold test mode off, or
the reset port would reach every reset pin through the bypass.  After the
port buffering, the net from each input port (clocks aside) to its buffer
is held dont_touch, so no repair takes the buffer out again.  Both changes
apply to the partition as well (P11).

3 Result
========

The following table compares the routed top before and after.

===================================  ========  ========
Figure                               T17       T18
===================================  ========  ========
setup WNS at SS, flow (ps)           +34.2     +14.4
hold WNS at FF, flow (ps)            +11.9     +12.9
setup slack, sign-off (ps)           +34.8     +17.2
hold slack, sign-off (ps)            +11.8     +12.5
inputs meeting logic directly        11        0
slew violations, sign-off            3         0
sign-off electrical                  fail      pass
router violations                    0         0
===================================  ========  ========

At T18 the partitions' clock pins see 251 to 253 ps at SS, and the view
adds a mean of 201 ps, so the partitions' registers come within 2 ps of
the top's (453 ps); at FF within 4 ps.
