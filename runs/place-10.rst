========================================
place-10: stage clock switch RTL change
========================================

The trial build ran synthesis to placement (THREADS=8) on the RTL of commit 14a1dd3, in which each stage clock switch
keeps its own synchronizers (``(* keep *)`` on ``sync_bit`` and ``reset_sync``) and its enable flops take the rising
edge. It also tried a core sized for 53% on the final database: 3,212 sites by 571 rows (1,541.76 x 2,158.38 um),
giving a die of 2,302 x 2,919 um (6,719,538 um2).

Synthesis kept 40 synchronizer flops in the switches of ``u_stage_m0`` to ``u_stage_m3``, against 22 before, for
4,569 um2 more cell area (670,088 to 674,657 um2). The placement summary of ``make place`` reads:

.. code-block:: text

   func   core_clk       setup       0.474        0.000         0
   func   io_clk         setup       1.928        0.000         0
   func   core_clk       hold       -0.430      -35.088       223
   shift  core_clk       setup      -3.693     -130.690        93

These are ideal clocks on placement parasitics, ahead of the clock tree. The shift figure was not compared with an
earlier placement run, and was not analysed.

The own floorplan check then failed on utilization alone:

.. code-block:: text

   FAIL utilization            49.9% (cells 890533 um2, macros 769757 um2, core 3327704 um2)

The floorplan check holds utilization at placement to 53% within 2 points, so the larger core was not kept. The core
stays at 1,480.80 x 2,071.44 um until the check and the target on the final database share one definition. The RTL
change was kept. No clock tree, routing or sign-off has run on it yet.
