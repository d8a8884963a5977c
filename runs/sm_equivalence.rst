.. ============================================================================
.. sm_equivalence.rst : Sherman-Morrison unit of release 1.3 against 1.2
.. ============================================================================

======================================================
Sherman-Morrison unit: release 1.3 against release 1.2
======================================================

1 Question
==========

Release 1.3 removed registers from the Sherman-Morrison unit (``kribi_sm``
with ``kribi_sm_lane``, ``kribi_sm_recip``, ``kribi_sm_tail``, ``kribi_chol``
and the units below them) in six commits, 0b4b142, 2494f5f, 5304875,
6d0ffdc, b01fb72 and e78ffbc, each meant to leave the unit's ports cycle for
cycle as they were in release 1.2 (fab0ef9). Only 0b4b142 had been proved
equivalent. The later commits rested on the benches and on a side-by-side
simulation that was not kept. The RTL of the unit at e78ffbc is that of the
current tree.

The unit has no parameter and reads no package at any of these commits, so
``LANES`` does not reach it and one build covers 3 and 8 lanes alike.

2 Side-by-side simulation
=========================

``make sm-cosim`` takes the unit of fab0ef9 from git history with every
module name prefixed ``r12_`` (``tb/cosim/release_rtl.py``, into
``build/sm-cosim``) and runs it beside the unit of ``SM_COSIM_RTL``
(``rtl`` by default) in ``tb/cosim/kribi_sm_cosim_tb.sv``. Both units get the
same inputs, and all eight outputs are compared at every falling edge. The
target fails in a clone without fab0ef9, and fails unless the log holds the
pass line. A failure prints the cycle, the port and both values.

The stimulus keeps to the protocol that the engine gives the unit, as listed
below.

==============  ==============================================================
input           driven as
==============  ==============================================================
``rst_n``       54 to 117 cycles low (54 is the core reset's shortest), at
                power-up, in about one quiet block in ten at a random point of
                its updates or refresh, in one case in six again during the
                initialisation that follows, and at random idle times
``start``       one-cycle pulse while ``init_done`` and not ``busy``, after an
                idle gap of 0 to 40 cycles, or 100 to 3,000 in one case in four
``lambda_m``    3 to 10, half the changes to 3 or 4, at one block start in
                eight and about once in 20,000 cycles, blocks in flight
                included
``x_data``      the quiet slot's word two edges after ``x_rd``, held until
                the next read; a new quiet block is drawn at each start
``w_ack``       one-cycle pulse while ``w_req`` is asserted, 34 to 40 cycles
                after it mostly, 1 to 10 in one case in five and 100 to 400
                in one in ten, then none until ``w_req`` falls
``scan_en``     0
==============  ==============================================================

Each subband keeps one kind of quiet data from block to block and changes it
in one block in eight: full-scale random, small (-8 to 7), zero, one fixed
direction with a random scale, extreme values, one antenna, or one vector
repeated in all 16 bins. Zero and one-direction data bring P to its ceiling
and the Cholesky refresh to pivot faults, which the pulse count shows.

Values are compared in four states. A bit that is unknown in the release 1.2
unit may take any value in the newer one, and every other bit must match,
unknowns included. Since 6d0ffdc the top bit of each diagonal W word of
``w_data`` is a constant 0, where release 1.2 has a register bit that stays
unknown from power-up until the first W write. Those four bits (16, 33, 50
and 67) are the only ones that a scratch copy of the bench, listing every
such bit, found in 2 M cycles with seed 1. Such cycles number 1,360 in the
default run and none against the RTL before 6d0ffdc.

The runs below were made on commit adee053, with the tree's RTL and with the
unit of each earlier commit of release 1.3 as ``SM_COSIM_RTL`` (taken by
``git archive`` into ``build/commits``), with the equivalence runs of
section 3 beside them. Every run ended with the pass line.

==========  =====  ======  ======  ======  ======  =======  ======  =====
unit RTL    seed   cycles  quiet   cut by  resets  W        pivot   wall
                   (M)     blocks  reset           writes   pulses  (s)
==========  =====  ======  ======  ======  ======  =======  ======  =====
0b4b142     1      40      6,251   1,491   1,830   83,571   1,688   54
2494f5f     1      40      6,251   1,491   1,830   83,571   1,688   63
5304875     1      40      6,251   1,491   1,830   83,571   1,688   64
6d0ffdc     1      40      6,251   1,491   1,830   83,571   1,688   53
b01fb72     1      40      6,251   1,491   1,830   83,571   1,688   51
tree        1      40      6,251   1,491   1,830   83,571   1,688   45
tree        2      400     62,801  15,504  18,987  837,109  15,315  518
==========  =====  ======  ======  ======  ======  =======  ======  =====

The pass line of the default run reads::

  COSIM PASS kribi_sm: release 1.2 (fab0ef9) and the current RTL agree at every port in 40000000 cycles (seed 1): 6251 quiet blocks, 1491 of them cut by a reset, 1830 resets, 83571 W writes, 1688 pivot pulses, 2741 LAMBDA changes, 1360 cycles with a bit unknown in the release unit alone

The check was seen to fail on a scratch copy of the tree's RTL whose tail
reads the 2m rounding bit one place low (``+ 5'd4`` for ``+ 5'd5`` in
``kribi_sm_tail``), given as ``SM_COSIM_RTL``::

  COSIM FAIL cycle 6399 port w_data: release 1.2 (fab0ef9) afff67ffe1ffd500157ffc4005dff96000c8003fffe4001100518021c015e00bd, current b7ff67ffe1ffd600157ffc4005dff96000c8003fffe2001100518021c015e00bd

3 Equivalence, commit against commit
====================================

``make sm-equiv`` runs each pair of ``SM_EQUIV_PAIRS`` from git history. For
a pair OLD-NEW, the unit of NEW is synthesized flat with its registers as
written, and two checks run with 4 threads and a 1,200 s budget each: the
netlist against the RTL of NEW (mode ``replace``, as for a level), then the
RTL of OLD against that netlist from a reset of 4 cycles (mode ``reset``).
The second check lets a register without reset in OLD take any value chosen
after the reset (``unset_registers: chosen_after_reset``). The list stops at
the first difference. The verdicts are listed below, with the second
check's wall time.

====================  ======================  ========================  ========
pair                  netlist against its     OLD RTL against the       wall (s)
                      RTL                     netlist
====================  ======================  ========================  ========
0b4b142 to 2494f5f    EQUIVALENT              INCONCLUSIVE              922
2494f5f to 5304875    EQUIVALENT              INCONCLUSIVE              1,154
5304875 to 6d0ffdc    EQUIVALENT              NOT-EQUIVALENT            22
6d0ffdc to b01fb72    not run (list stopped)  not run                   --
b01fb72 to e78ffbc    not run (list stopped)  not run                   --
====================  ======================  ========================  ========

The first two pairs ran from commit 8936679. Their lines in
``build/sm-equiv/verdicts.txt`` read as below, less the checker's name,
which ``tools/sm_equiv_verdicts.log`` keeps with the lines in full::

  0b4b142-2494f5f netlist: exit 0 in 8 s: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels); boxes, compared at their pins alone: 1; the control rule is a best-effort guard, no clock-crossing sign-off
  0b4b142-2494f5f pair: exit 2 in 922 s: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 920 s; no-proof no relation between the registers was found
  2494f5f-5304875 netlist: exit 0 in 7 s: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels); boxes, compared at their pins alone: 1; the control rule is a best-effort guard, no clock-crossing sign-off
  2494f5f-5304875 pair: exit 2 in 1154 s: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1153 s; no-proof no relation between the registers was found

At 8936679 the third pair stopped before the proof, because the reference
of 6d0ffdc holds an open index (``x Index in kribi_sm``, the refresh's read
of the W words that e78ffbc mended). A past commit cannot be mended, so
commit 7707688 lets the pair check list open values and go on. Under
``golden_x: free`` the netlist must agree whatever such a value holds, so
this can only make a pass harder. The third pair then ran from 7707688::

  5304875-6d0ffdc the new RTL leaves values open, each held to every value it can take
  5304875-6d0ffdc netlist: exit 0 in 8 s: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; coarse_cells: true (the golden's controls are not looked at for their form or for logic that cancels); boxes, compared at their pins alone: 1; the control rule is a best-effort guard, no clock-crossing sign-off
  5304875-6d0ffdc pair: exit 1 in 22 s: NOT-EQUIVALENT (exit 1)
  5304875-6d0ffdc: stopped, see build/sm-equiv/5304875-6d0ffdc

3.1 Counterexample of 5304875 to 6d0ffdc
----------------------------------------

The checker's report gives "the designs differ at w_data[16] in frame 9",
which is five cycles after the 4-cycle reset, long before any refresh could
write W. Bit 16 of ``w_data`` is the top bit of the diagonal word W_00. In
5304875 ``kribi_chol`` loads ``w_data`` only at the end of a refresh
(``w_data[17*w +: 17] <= w_work[w]``) and no reset clears it, so a power-up
1 in that bit stays at the port after the reset until the subband's first W
write. In 6d0ffdc the diagonal words are kept in 16 bits
(``w_out_diag``) and the bit is a constant 0. Once a refresh has written W
the bit is 0 in both, since a diagonal word is at most 65,535.

The units therefore differ at a port from power-up, in a bit that the
coefficient unit reads only with a W write, and the newer unit shows one of
the values that the older one may show. This is the same bit that the
side-by-side simulation finds unknown in release 1.2 alone (section 2).
The commit message of 6d0ffdc does not state it. The list stopped here, so
the pairs 6d0ffdc to b01fb72 and b01fb72 to e78ffbc were not checked.

A diagnostic run of the same pair in mode ``replace`` without a reset, where
each power-up of the newer unit need only act as one of the older unit's,
was made by hand from the pair's job file with those keys changed (not a
target). It ended INCONCLUSIVE in 67 s::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be rst_n=0: without it the candidate may start in a state that the golden lacks, as a state machine in another code does

So no run shows that 6d0ffdc refines 5304875 apart from this bit.

3.2 Trials and bad input
------------------------

Before these runs, three trials of fab0ef9 against 0b4b142, the pair proved
when 0b4b142 was made, were run with a budget of 300 s on a netlist and
references made as above: mode ``reset`` with 4 threads, mode ``replace``
with 2, and mode ``reset`` with ``chosen_after_reset`` and 2 threads. All
three ended INCONCLUSIVE with "no relation between the registers was found".
Among the registers without a partner the checker named the 48-bit ``lams``
register of release 1.2, whose top 8 bits 0b4b142 dropped as constant.

``make sm-equiv`` was seen to fail, in a scratch clone, on a pair of e78ffbc
and a scratch commit on it whose ``x_addr`` resets to 1: the netlist check
passed, the pair's check ended "NOT-EQUIVALENT (exit 1)" in 40 s at
``x_addr[0]``, and the list stopped.

4 What remains unproved
=======================

No commit of the unit after 0b4b142 is proved equivalent to the one before
it. Two pairs ended INCONCLUSIVE, the third is NOT-EQUIVALENT by the
power-up value of section 3.1, and the last two were not checked. Release
1.3's unit is therefore not proved equivalent to release 1.2's, and it is
not cycle for cycle identical at ``w_data`` from power-up until each
subband's first W write.

What holds is the side-by-side simulation of section 2, random and within
the protocol listed there, 640 M cycles on commit adee053, under which every
port agrees in every cycle except for bits unknown in release 1.2 alone. The
simulation does not drive ``scan_en``, ``lambda_m`` outside 3 to 10, a
``start`` while the unit is busy or before its initialisation ends, or
resets shorter than 54 cycles, since the engine gives none of these. The
settings under which 0b4b142 was first proved are not in the repository,
and the trials of section 3.2 did not prove that pair again.
