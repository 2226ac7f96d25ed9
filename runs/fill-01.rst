====================================
fill-01: metal, Activ and poly fill
====================================

Run signoff-02 failed DRC on five density rules only. This run tried two fills on a copy of that layout.

The kit's fill script, run with its Activ and GatPoly step, finished in 41 min 52 s. It peaked at 18.9 GB and used
one thread throughout. It put 4.3% of the die's Activ fill and 2.6% of its GatPoly fill inside instance outlines,
and sign-off takes no device layer over a cell, so it is not used.

The kit's metal fill places 1 um and 3.5 to 4 um squares on a fixed grid. In the worst 800 um window, 20.5% of the
area was free of Metal2 by 0.42 um and wide enough for a 1 um shape, yet the kit filled 0.5% of it. The new
``flow/fill_metal.py`` fills the free area between wires on Metal2 to Metal5 in pieces of at most 4.58 um, 1 um wide
or more and 0.42 um apart. It runs in tiles with a pinned thread count. ``flow/fill.py`` now draws a denser Activ and
GatPoly tile outside the instances.

The kit's density rules, run alone on the result as a development measurement, gave no marker. The table lists the
worst window, or the global figure for the .g rules.

=============  ============  ============  =========
Rule           signoff-02    fill-01       Limit
=============  ============  ============  =========
AFil.g         34.66%        36.45%        >= 35%
GFil.g         14.83%        15.67%        >= 15%
M2Fil.h        19.59%        31.58%        >= 25%
M3Fil.h        19.42%        31.57%        >= 25%
M4Fil.h        19.23%        29.57%        >= 25%
M5Fil.h        25.29%        31.20%        >= 25%
=============  ============  ============  =========

The fill stage took 10 min 3 s and peaked at 2.1 GB. Not run on this fill: the kit's width and spacing rules, LVS,
and sign-off. ``flow/fill.mk`` holds the stage, but ``flow/backend.mk`` does not include it yet.
