DRC on more of the die
======================

The sign-off DRC runs the kit's deck on 113 of the die's 561 windows, and
``--seed`` draws other windows. On the layout of the fourth sign-off run
(commit ``254f2e8``, ``signoff_4.rst``) we ran the ``drc`` group alone seven
more times, ``signoff run signoff/seam_aligner.toml --only drc --seed N``
with N = 2 on 8 cores (20 minutes), then N = 3, 4 and 5, and N = 6, 7 and 8,
three side by side on 5 cores each (36 to 37 minutes). Each run is a
partial run, not a sign-off.

=============  =============  =====================  ==========================
draw           judged         stock-rule markers     result
=============  =============  =====================  ==========================
sign-off run   0              60,011                 pass
seed 2         0              61,160                 pass
seed 3         0              59,351                 pass
seed 4         0              58,625                 pass
seed 5         0              59,285                 pass
seed 6         0              59,421                 pass
seed 7         0              60,266                 pass
seed 8         0              60,769                 pass
=============  =============  =====================  ==========================

The stock-rule markers fall in the same 14 rules in every draw but seed 7,
which has no GATE.S.1 marker and so 13 (for the
sign-off run: V4.M5.AUX.2 16,132, V7.M8.AUX.2 13,552, V5.M6.AUX.2 9,630,
V2.M3.AUX.2 6,444, M1.S.2 5,414, LIG.S.4-5 5,408, M4.S.5 1,875 and seven
rules under 600), which the command does not judge because stock blocks
break them too.

How much of the die the five draws saw: sign-off does not list its windows,
so we placed each window's clip on a grid of 33 x 17 windows by the centre
of its V2 shapes. The first five draws fall on 262 distinct grid places of
561 and all eight on 304, about 54% of the die, against 113, or 20%, for one
draw. The draws overlap more than independent uniform draws would (eight of
those would reach about 470), so more seeds add less each time: the last
three added 42 places. The mapping to the grid is our own estimate.

Not run: the deck on the remaining windows, and the whole die in one run.

Release layout
--------------

The fixed outline has 578 windows (34 x 17). On the release layout (commit
``4f06a49``, ``release_1.0.rst``), whose sign-off run drew 116 of them, we
ran the ``drc`` group alone six more times, ``--seed`` 2 to 7, three side by
side on 5 cores each (30 to 31 minutes a draw).

=============  ======  ==================  ======
draw           judged  stock-rule markers  result
=============  ======  ==================  ======
sign-off run   0       61,387              pass
seed 2         0       61,279              pass
seed 3         0       61,131              pass
seed 4         0       61,268              pass
seed 5         0       62,074              pass
seed 6         0       62,408              pass
seed 7         0       62,894              pass
=============  ======  ==================  ======

The stock-rule markers lie in 14 rules in every draw but seed 7, which has
13. Placed on the grid in the same way as above, the seven draws fall on
293 distinct places of 578, about 51% of the die. Seeds 2 and 4 put two of
their windows on one place each, which is the limit of our mapping.

Not run: the deck on the remaining windows of the release layout, and the
whole die in one run.
