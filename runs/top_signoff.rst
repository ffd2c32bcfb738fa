.. ============================================================================
.. top_signoff.rst : the top's whole sign-off runs, T18 to T20
.. ============================================================================

===============================
Top sign-off runs (T18 to T20)
===============================

1 Port nets (T18 to T19)
========================

A sign-off run of T18 with every check but DRC and the bench's own checks
failed structure, equivalence and the RTL comparison::

   fail loop: 36 combinational loops not listed under [[allow]] what = "loop": (_37159_, channel_repeater_71_low, load_slew28236), ...
   fail undriven: 114 undriven nets and pins not listed under [[allow]] what = "undriven": channel_repeater_0_high.A, ...
   fail drivers: 150 nets with drivers that can fight not listed under [[allow]] what = "drivers": apb_addr[0], apb_addr[10], ...
   fail outputs: 36 of 71 outputs differ from the synthesised netlist: apb_irq, apb_ready, apb_slverr, upd_ready, apb_rdata[0] and 31 more

When a channel repeater or a port buffer is put on a port's net, the port
moves to a new net and the old net, now inside, keeps the port's name.
The DEF holds both correctly, but a netlist reads a net with a port's name
as the port itself, so each of the 150 ports seemed to drive its repeater's
output.  The fill stage now renames such a net and gives the port's own
net the port's name.  The partition has no such net, and its layout did
not change.  T19 is T18 with the nets renamed, and its placement and wires
are those of T18.

The top's eight unread inputs, the APB byte address's bits 1 and 0 and the
update beat's bits 55 to 50, are listed with their reasons in the sign-off
configuration.

2 Static drop (T19 to T20)
==========================

The whole sign-off run of T19 took 1 h 53 min and passed 28 checks,
``levels`` among them (the partition's whole run on P11 passes).  It failed
the static drop alone::

   fail drop/VDD: 3.4763 % (at most 1.5), 24.3 mV at u_part3 (635.952, 277.134)
   fail drop/VSS: 3.6407 % (at most 1.5), 25.5 mV at u_part3 (635.952, 276.75)

The worst node lies on the middle of one of the third partition's M6 VDD
pins.  The drop analysis draws each partition's current (92.91 mW, from its
own run) at the middle of each of its 19 M6 pins of a net, about 7 mA a
node.  The M7 straps stood on a 10.8 um pitch, which does not divide the
partitions' pitch of 180.48 um, so each partition met them at another
offset.  At ``u_part1`` a pair lay over the centre line and the drop was
0.9%; at ``u_part3`` the nearest VDD strap was 4.0 um away, and 4.35 mA
through 4 um of the 0.288 um pin (5.3 ohm) gives the 23 mV seen.

The M7 pitch is now derived from the partitions' placement: an even number
of pitches of at most 10.8 um spans the partitions' pitch (18 of
10.026 um), and the offset puts one VSS and VDD pair either side of each
partition's centre line.  Every partition then sees the same straps, and
each channel has a pair in its middle.  A trial with 17 pitches of
10.616 um, made in a scratch folder, put a VSS strap 64 nm from the edge of
``u_part2``, and the router left 38 M6 spacing violations between its via
pads and the partition; the even count keeps the straps away from the
edges.

3 Result
========

The following table compares T19 and T20.  Flow figures are the flow's
own, after extraction; the others are those of each layout's whole sign-off
run.

=====================================  ==========  ==========
Figure                                 T19         T20
=====================================  ==========  ==========
M7 strap pitch                         10.8 um     10.026 um
M7 pins per net                        68          73
static drop, VDD                       3.48%       0.69%
static drop, VSS                       3.64%       0.73%
setup WNS at SS, flow                  +14.4 ps    +28.3 ps
hold WNS at FF, flow                   +12.9 ps    +12.0 ps
setup slack, sign-off                  +17.2 ps    +28.6 ps
hold slack, sign-off                   +12.5 ps    +11.8 ps
router violations                      0           0
standard cell area                     9,304 um2   9,272 um2
power (sign-off)                       430.98 mW   431.14 mW
=====================================  ==========  ==========

The drop at the partitions' pins adds to the partition's own 0.86% (its
whole run on P11) within the 3% of the specification.

The whole run of T20 took 1 h 49 min.  Every check passed, and the drop's
two items too, but the run ended SIGNOFF FAIL on a third item of the drop
check::

   fail pending/*: nothing fails under the pending row lpm_top:ir: remove the row

The T19 row was removed 44 minutes into the run, once a run of the power
and drop checks alone had read 0.69% and 0.73%, and the whole run still
judged the drop against it, so it had read ``signoff/pending`` earlier.  A whole run of T20 without the row
has not been made.
