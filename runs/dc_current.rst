DC current of the supply grids (runs 43 to 45)
==============================================

The specification's IR target reads "at most 3% per rail, within the DC
current limits". Sign-off judges the drop. ``scripts/dc_current.py`` judges the
current: it takes the current of every resistor of sign-off's IR model of the
final layout, at the power of the workload run, matches each to the wire, pin
or via that carries it, and holds it against the kit's DC limit for that layer
and width or cut count. ``make signoff`` runs it after each level's sign-off
run (``make dc-current-lane``, ``make dc-current-top``).

Limits
------

The kit's layout rules (SG13G2 Layout Rules, Rev. 0.4) give no current limits.
They stand in the SG13G2 Process Specification, Rev. 1.2, section 2.15
(Maximum Current Densities), and the script types in these figures:

===================  ==================================================
layer                limit
===================  ==================================================
Metal1               0.36 mA up to 0.36 um wide, 1 mA per um above
Metal2 to Metal5     0.6 mA up to 0.3 um wide, 2 mA per um above
TopMetal1            15 mA per um
TopMetal2            16 mA per um
Via1 to Via4         0.4 mA per cut
TopVia1              1.4 mA per cut
TopVia2              10 mA per cut
===================  ==================================================

The kit states them for 11 years at 105 C and gives no figure at 125 C, the
temperature of the slow corner. The script applies them as they stand, with no
derating, so the check is one at 105 C. The worst ratio below leaves the top a
factor of 3.8 and the lane a factor of 9 on these figures, but how much of that
a 125 C figure would take is not known from the kit.

Results
-------

Every row of both nets at both levels matched its shape or via (623,411 rows at
the top, 141,693 in the lane), every via of the grids was matched by exactly
one row, and no row is over its limit. Worst ratio per layer and net:

==========  ===============  ===============  ===============  ===============
layer       top VDD          top VSS          lane VDD         lane VSS
==========  ===============  ===============  ===============  ===============
Metal1      0.196            0.200            0.109            0.075
Via1 to 3   0.012            0.012            0.014            0.017
Metal4      0.054 (SRAM)     0.047 (SRAM)     0.017            0.018
Via4        0.017            0.027            0.021            0.022
Metal5      0.261            0.150            0.000            0.000
TopVia1     0.084            0.055
TopMetal1   0.017            0.011
TopVia2     0.018            0.012
TopMetal2   0.026            0.027
==========  ===============  ===============  ===============  ===============

The paths that carry most current:

===========================================  ========  =============================
path                                         rows      worst ratio (VDD / VSS)
===========================================  ========  =============================
top TopMetal2 at the 84 and 86 entry points  84 / 86   0.026 / 0.027 (1.66 / 1.75 mA)
top straps and vias over the eight SRAMs     43,866    0.074 / 0.065 (Metal5)
top on the lanes' Metal5 supply pins         1,368     0.261 / 0.150 (Metal5, 2.2 um)
top TopVia1 onto the lanes' pins             1,260     0.084 / 0.050
lane Metal5 supply pins and straps           3,726     no current in the model
===========================================  ========  =============================

The worst row of the top is a 2.2 um Metal5 pin of lane 3 beside its TopVia1
landing, with 1.146 mA against 4.40 mA. In the lane's own model sign-off feeds
the grid over the whole of its Metal5 pins, so they carry no current there.
Their load is the one seen at the top, where the lane's abstract draws its
current at its pin shapes. That is an estimate of how the current spreads
inside the lane's pins.

The figures come from the top's release run (run 43, commit 684f7ef), whose
layout ``make signoff`` rebuilt to the same DEF in run 45, and from the lane's
own IR run on the layout of run 37, also rebuilt unchanged in run 45.

Failing case
------------

``tests/cases/dc_current_narrow`` draws one TopMetal2 strap of VDD 0.5 um wide
under 10 mA. ``make check-dc-current-case`` passes only if the script fails on
it, as it does::

    Rows over their limit: 1
      VDD TopMetal2 (2.000, 5.000) to (50.000, 5.000): 10 mA on 0.500 um (special wire), limit 8.00 mA, ratio 1.2500
    Result: FAIL, worst ratio 1.2500, 1 rows over their limit, 0 errors, 0 s

A row that matches no shape, an unreadable line, a missing file, an empty net
and an empty path category each fail the check too. These were tried once on
scratch copies and are not kept as cases. Signal nets, and AC, peak and RMS
currents, are not checked, nor the SRAM's grid below its LEF pins.
