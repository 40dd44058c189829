Reset of a configuration word (run 42)
======================================

Two lane mutants survived every earlier bench: ``u_table.write`` without its
reset, and ``u_table.write`` stuck at 1 in the gain's enable. Each differs
from the design only when a reset cuts a configuration word that has already
left the parser towards the lanes, and the interface description did not say
which entries such a word writes, so no check could be made there.

The interface description (Tables and gain) now gives the edge at which each
word reaches its registers, counted from the edge that accepts its beat: a
range or lateral word at edge 2, intensity entry ``k`` at edge ``3 + k``, the
gain at edge 3, a geometry word at edge 1. A reset keeps every entry written
up to the edge that asserts the internal reset and leaves the later ones old,
in all four lanes alike. The reference model applies that rule, and the
testbench's new run ``+test=config_reset`` cuts 78 words with minimum resets at
every edge from one before the accepting edge to one after the last entry,
then renders a frame after each of its six rounds, until each lane shows
whether every cut word holds one entry more or less than the rule allows
(``doc/verification.rst``).

The run passes on the frozen RTL, so the RTL did not change. A copy of the
model that writes intensity entry ``k`` at edge ``2 + k`` fails it at once::

    BENCH FAIL config_reset at cycle 4814: pixel (7,0) of acoustic frame 0 is 179, model 134

Sign-off's bench and mutant checks on both levels, with the run added
(``--only design,bench,mutants``, on the files of commit 9b2f939):

=====  =============  =============  ===========================
level  all modules    control        survivors after
=====  =============  =============  ===========================
lane   30 / 30 of 30  18 / 20 of 20  none
top    30 / 30 of 30  18 / 18 of 20  ``u_cordic.sum_valid``,
                                     ``u_lane_config.cfg_valid``
=====  =============  =============  ===========================

Each count is before and after the run was added.

From the lane's mutant list::

    103,control,caught,test=config_reset,rtl/lane/kamchatka_lane_table.sv:19: u_table.write is never reset
    108,control,caught,test=config_reset,"rtl/lane/kamchatka_lane_table.sv:58: u_table.write stuck at 1 in ..."

The top's two survivors would differ only for a reset that spans no clock
edge, which only ``test_mode`` allows, and no specified mode uses one: capture
holds ``rst_n`` inactive and shift loads every flop from the chains. They stay
listed. All nine bench runs pass in 35.6 s locally and in 28.8 s (lane) and
30.1 s (top) in sign-off's bench check, under its 40 s. The run does not cut a
geometry word (the geometry copies reset), a word while a frame renders, or a
word with a reset longer than the minimum. Gate-level simulation and coverage
with the new run come from the whole sign-off runs of run 45.
