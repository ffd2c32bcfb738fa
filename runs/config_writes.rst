.. ============================================================================
.. config_writes.rst : configuration writes in their idle slot, T29
.. ============================================================================

==================================================
Configuration writes in their idle slot, T29
==================================================

1 Cause
=======

The top's register block wrote a GROUP_CTRL or seed write into its group
registers as soon as it accepted the APB access, and decided the write's
refusal from the group's enable and entry count at that moment.  Only the
CFG_WRITE to the partition waited for a command on the group.  An INSERT
counts its entry when it completes, so a base or seed change that arrived
while an INSERT ran on an empty, disabled group was accepted, and the
INSERT finished under the new value.  The setup unit's mask and seeds
follow the registers in every cycle, so its entry was hashed and indexed
under two configurations, could not be found, and left degrees that no
longer counted the group's entries.  The E9 enable mask of each
partition's results read the same registers, so a disable dropped the hits
of lookups issued before the CFG_WRITE's idle slot.  In the review run
below, all 24 lookups issued between 2 cycles after the write's start on
the bus and the first idle cycle missed.

2 Repair
========

Every GROUP_CTRL and seed write goes to the setup unit, which holds it
while a command on its group, and any rebuild that the command starts, is
in progress (Hornblende-LPM specification, section 4.2).  Once no command
has held the group for a cycle, the write is judged by the rules of the
interface, section 6, which the register block evaluates and registers.
A refused write ends with ``apb_slverr`` and issues no CFG_WRITE.  An
accepted write is merged into the group's configuration word for its
CFG_WRITE, and the register block writes its group registers with the
acknowledge that follows the idle slot.  A command for the group that
arrives while the CFG_WRITE is loaded waits in dispatch until the
registers hold the new value.  The E9 enable mask is removed, since each
partition gates its groups with the enable of its own CFG_WRITE from E3 on,
which a lookup sees from its own slot.  The longest-hit select keeps its
base registers, because a base can change only while its group is disabled
and empty, so no hit of that group is in flight.

The partition's RTL is unchanged, and P14 and P14B0b are rebuilt unchanged
(the same cell counts, areas, slacks and picture).

3 Tests
=======

The review run (``+test=review``) takes three new cases, 30,600 cycles in
all, and the forced-rebuild probe of the review and rebuild runs is brought
to the rule of section 4.2.

* A GROUP_CTRL write of a new base (group 6) and a seed write (group 7)
  race an INSERT into the same disabled, empty group, with the write's
  start on the bus at 13 offsets from 128 cycles before the INSERT is
  queued to 352 cycles after, which crosses the whole INSERT.  A write
  that starts after the INSERT's last beat must be refused.  An earlier one
  may land on either side, and its answer, readback, GROUP_ENTRIES and the
  lookups of the key once the group is enabled must agree.
* A group holding one route is disabled and enabled again while its route
  is looked up in 63 of 64 cycles.  Every result is checked against the
  state at its ``lk_valid``: old before the first idle slot after the
  write's start, new after the write's completion, and one change between,
  across an idle slot.
* During a forced rebuild, a GROUP_ENTRIES write must be refused at once
  while STATUS shows the rebuild, and a GROUP_CTRL write of the group's own
  shape, or a seed write, must wait for the rebuild to end, the first then
  taken and the second refused.

On the RTL of release 1.1 the review run fails with 32 errors and the
rebuild run with 6, for example::

   ERROR cycle 48926: disable of group 9 under lookups: lookup issued in cycle 48744: miss, expected hit /29 nh 1234, as it comes before the first idle slot after the write started (cycle 48768)
   ERROR cycle 54897: base write at offset 0: write of 00001200 to 1c0 started 8 cycles after the INSERT's last beat and was not refused
   ERROR cycle 71210: seed write at offset 8: write of 199169d2 to 1e4 started 12 cycles after the INSERT's last beat and was not refused
   ERROR cycle 74932: key 044e8e0d1: hit /1 nh 83e4, expected hit /22 nh 5a07
   ERROR cycle 113784: GROUP_CTRL(4) write of its own base and stride completed after 3 pclk cycles while the rebuild was still running

On the repaired RTL every bench run passes, and the review run prints::

   NOTE cycle 48926: R10: disable of group 9 under lookups: write from cycle 48742 to 48808, first idle slot 48768, last old result 48767, first new 48769
   NOTE cycle 63636: R10: base writes to group 6 at 13 offsets of an INSERT, 9 after its last beat, taken at -128 -64 -24
   NOTE cycle 77704: R10: seed writes to group 7 at 13 offsets of an INSERT, 9 after its last beat, taken at -128 -64 -24
   NOTE cycle 88827: rebuild of group 3: GROUP_ENTRIES write answered after 3 pclk cycles, GROUP_CTRL(3) write of its own base and stride after 969

The unit benches of the setup unit and of the top take the new interface
between the register block and the setup unit.

The race keys are legal at both bases, so a base change in the middle of
an INSERT is caught by the refusal and the result length, not by a broken
index.  Only seed 0's low word is raced, and the review run's rebuild
probes only the GROUP_CTRL write.

4 Layouts
=========

T29 is the top on this RTL and P14's views, and T29B0 its B0 ECO on
P14B0b's views.  The flow's figures are given in the following table with
those of release 1.1 (T28 and T28B0, ``top_resets.rst``).

==============================  ==========  ==========  ==========  ==========
Figure (flow)                   T28         T29         T28B0       T29B0
==============================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)            +39.7       +51.5       +39.7       +51.5
hold WNS at FF (ps)             +5.2        +5.1        +5.1        +5.1
standard cells                  57,910      57,405      --          57,533
standard-cell area (um2)        8,140.9     8,125.9     8,150.0     8,132.6
ECO cells added, resized        --          --          164, 41     128, 51
ECO share of instances          --          --          0.35%       0.31%
worst transition, B0 (ps)       --          --          74.7 (SO)   71.1
router DRC                      0           0           0           0
==============================  ==========  ==========  ==========  ==========

The B0 hold is read with B0's 10 ps of uncertainty.  The E9 enable masks
and their fan-out account for the 505 fewer cells.  Synthesis gives 33,155
cells against 34,399.

5 Sign-off runs
===============

Each level's sign-off run was made on its own on commit 261b018, with
``build/`` made by ``make all eco-partition eco-top`` on the same sources,
and the own checks by ``make own-checks``.  The summary lines are in
``runs/signoff/`` under the commit's name.

==================  =======  ===============================================
Run                 Verdict  Checks
==================  =======  ===============================================
lpm_partition       PASS     29 passed, ``lock`` included, ``record``
                             compared (20 of 20)
lpm_partition_b0    PASS     30 passed, frozen layout with placement (7 of
                             7), ``record`` compared (21 of 21)
lpm_top             PASS     29 passed, ``record`` written for T29
lpm_top_b0, some    --       frozen (7 of 7), placement, parasitics, slack,
                             electrical and corners passed; goals failed
                             for want of the bench's figure, since the
                             bench check was left out
own checks          PASS     12 of 12
==================  =======  ===============================================

On T29B0 the sign-off command reads setup +45.5 ps at SS, hold +2.9 ps at
FF with 10 ps of uncertainty, from ``u_operation.leaf_code_line[242]`` to a
leaf SRAM, and the worst transition 72.3 ps at SS against 75 ps.  No whole
run of the B0 top, and no ``make signoff`` of all four configurations with
the own checks, has been made on this RTL.  A run of these checks of the
B0 top beside the A0 top's whole run was stopped by a guard on free memory
9 minutes after its start, with 3.4 GB left, so the two top runs cannot
share the machine.

The figures of T29 against T28 (``signoff_b1f4e8b.rst``) are given in the
following table.

==============================  ==========  ==========
Figure (sign-off command)       T28         T29
==============================  ==========  ==========
setup slack at SS (ps)          +47.8       +43.1
hold slack at FF (ps)           +2.7        +3.7
worst slew at SS (ps), limit    83.3, 100   87.8, 100
static drop VDD / VSS (%)       0.69/0.73   0.69/0.83
power (mW)                      429.79      430.21
wire length (um)                803,330     796,690
cell area (um2)                 8,140.9     8,125.9
excepted endpoints              5,002       5,006
coverage, lines and branches    98.7/95.8%  98.8/95.7%
mutants, all and control        26, 19      26, 19
==============================  ==========  ==========

The worst setup path at SS is ``lk_key[0]`` into the lookup port's E1 flop,
and the worst hold at FF runs from ``u_operation.leaf_code_line[242]`` to
the data pins of a leaf SRAM.  The top's
mutant survivors are 7, 12, 17, 18 and control 92, as in release 1.1 but
for 12 in place of 11, both a class bit of a setup ECC event.
