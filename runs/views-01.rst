.. ===========================================================================
.. views-01.rst : timing models against the chip's own timing
.. ===========================================================================

==========================================================
Run views-01: timing models against the chip's own timing
==========================================================

Trial of the timing model step of ``make views`` and of the new comparison in ``make views-check``, at the fast
corner, on the postroute database of the rebuild that followed release 1.1 (flow of e91a627, ``THREADS=8``). The
steps ran by hand with four threads in a scratch build folder whose ``final.odb`` was that database.

The model as written for releases 1.0 and 1.1 relates each forwarded clock pin to itself, because the constraints
define the generated clock ``P_tx_clk`` on that pin. Its arcs (fast corner, 1 pF) read::

  pin("host_tx_clk") {
    timing() {
      related_pin : "host_tx_clk";
      timing_type : rising_edge;
      cell_rise(template_1) { ... values("3.55987,3.77309,4.10503,4.25965,4.48981,4.71755"); }
    timing() {
      related_pin : "host_tx_clk";
      timing_type : falling_edge;
      cell_rise(template_1) { ... values("-4.89339,-4.68017,-4.34824,-4.19362,-3.96345,-3.73572"); }

A user's timing cannot clock such an arc. With the generated clocks on output pins removed in the model session, the
arcs come from ``io_clk``::

  related_pin : "io_clk";
  timing_type : rising_edge;

The comparison then measured the chip in a session of its own at the same corner, with the constraints' 5% derates
removed, and read the model at the 10 pF board load (``scripts/liberty_compare.py``). An earlier attempt left the
derates in: the chip's figures were 1.05 times the model's (late) and 0.95 times (early), for example 3.243 ns
against 3.089 ns to ``alert``, which showed that the model carries no derate. A second attempt took every register
that ``all_registers -clock core_clk`` names, and gave 6.95 ns of insertion against the model's 1.006 ns, since that
list holds registers behind the clock muxes that another clock reaches; only pins that the clock alone reaches count
now. The result::

  item                             model_ns    chip_ns    diff_ns
  alert core_clk rise               3.08869    3.08869    0.00000 ok
  host_tx_clk io_clk rise           4.33637    4.33637    0.00000 ok
  host_tx_clk io_clk fall           4.16647    4.16647   -0.00000 ok
  m2_tx_clk io_clk rise             4.63998    4.63998    0.00000 ok
  core_clk max                      1.00625    1.00625    0.00000 ok
  m3_rx_clk max                     0.54414    0.54414    0.00000 ok
  24 items, 0 beyond 0.005 ns

A copy of the model with the 9 pF point of ``alert``'s rising arc raised by 0.1 ns failed on that item::

  alert core_clk rise               3.15536    3.08869    0.06667 FAIL
  24 items, 1 beyond 0.005 ns

A missing model file, a line of the measurement file without its figure, and an empty measurement file each ended
the script with exit code 1. Not run here: the slow and typical corners, and the release database; record
``rebuild-01`` has those.
