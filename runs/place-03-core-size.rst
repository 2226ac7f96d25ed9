place-03: core resized for 53% utilization
==========================================

The floorplan check on place-03 (core 1,488.96 x 2,086.56 um) failed its
utilization item::

   FAIL utilization            56.5% (cells 986096 um2, macros 769757 um2, core 3106804 um2)
          utilization 56.5% is not within 2.0 points of 53.0%

Cause
-----

The core was first sized from the synthesized cell area with the scan flop
growth (16.33 um2 for each of 8,429 flops) and no allowance for placement.
Repair buffers and resizing added about 105,000 um2 more.

Fix
---

The core is sized from the placed cell area instead:
(986,096 + 769,757) / 0.53 = 3,312,930 um2, so 1,538.40 x 2,154.60 um
(3,205 sites by 570 rows, height over width 1.401). The next run (place-04)
read 52.8%.

The RTL then shrank to 36,713 cells (651,270 um2, 7,676 flops), and place-05
read 49.1% on the same core. The core was sized again from place-05's placed
area: (857,451 + 769,757) / 0.53 = 3,070,204 um2, so 1,480.80 x 2,071.44 um
(3,085 sites by 548 rows). At 1,480.8 um the core stays above the 1,450 um
that the host staging SRAMs need side by side along the north edge.

==================  ==============  ==============  ==============
Run                 place-03        place-04        place-05
==================  ==============  ==============  ==============
Core (um)           1488.96 x       1538.40 x       1538.40 x
                    2086.56         2154.60         2154.60
Placed cells (um2)  986,096         980,224         857,451
Utilization         56.5%           52.8%           49.1%
==================  ==============  ==============  ==============

The core must be sized again whenever the synthesized area moves by more
than about 7% (two points of utilization), until the RTL is frozen.
