Release runs (runs 40, 43, 47 and 48)
=====================================

``signoff run --release`` runs every check and every release bar, and passes
only with nothing open. It was run on each level as soon as that level's layout
was final, and again on both levels after ``make signoff`` at the landing's
commit.

======  ========  =====  ======================================  ==============
run     commit    level  layout                                  verdict
======  ========  =====  ======================================  ==============
40      c710ea8   lane   run 37, before the ECO stage existed    SIGNOFF PASS
43      684f7ef   top    after the ECO stage                     SIGNOFF PASS
47      94259c3   lane   rebuilt by ``make signoff`` (run 46)    SIGNOFF PASS
48      94259c3   top    rebuilt by ``make signoff`` (run 46)    SIGNOFF PASS
======  ========  =====  ======================================  ==============

No bar failed, so nothing had to be fixed or listed. The checks that had
nothing to judge are the same in every run: ``frozen`` (no ECO configuration
with a ``[frozen]`` table, since the ECO stage is part of the flow that
``make signoff`` rebuilds), ``rebuilt`` (no committed views) and ``faults``
(no project-specific fault), and at the lane ``macros`` (none) and ``levels``
(no level below it). From run 43::

    PASS  drc          3 of 3 items passed, 777 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS kamchatka: 31 passed; not applicable: frozen, rebuilt, faults

The lane's goal, the outline locked at RTL freeze, passes in every run
(``die_area_um2`` 382,214 against at most 385,000), as does the top's rendering
rate (995 pixels per kcycle against at least 944).
