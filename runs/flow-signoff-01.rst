.. ===========================================================================
.. flow-signoff-01.rst : why the flow's slow-corner slack lies below sign-off's
.. ===========================================================================

==================================================================
Run flow-signoff-01: the flow's slow-corner slack against sign-off
==================================================================

Release 1.1 left one gap between the flow's timing and sign-off's above 2% of the core_clk period: at the slow corner
in func and mbist the flow read 0.152 ns less setup slack (signoff-06). This run finds the cause on one database, the
port ECO stage's output of the rebuild after release 1.1 (flow of e91a627, ``THREADS=8``), with
``signoff run signoff/rbc_chip.toml --only slack`` and the flow's ``flow/report.tcl`` (func, slow) on the same file.

Sign-off and the flow found the same worst path (``u_cmd_table.scan1_index[2]`` to ``scan2_same_pair``)::

  signoff:  fail setup/func/slow_1p08V_125C: -0.40275 ns
  flow:     func   slow   core_clk       setup      -0.553

Every stage of the flow's path was 0.3 to 5% slower on the launch side and faster on the capture side, and every net's
load was larger. Three stages of the data path (load in fF, delay in ns)::

                     sign-off                 flow
  place19320/X       39.24   0.2566  0.4000   41.0  0.270  0.413
  place19319/X       33.84   0.2229  0.3348   36.0  0.239  0.351
  _41922_/Y           5.16   0.0857  0.1347    6.0  0.089  0.142

The parasitics are the same file, so the difference lies in the pin capacitances. The flow reads the kit's
standard-cell Liberty (revision 0.1.4), sign-off the flow platform's (revision 0.1.3). The delay tables of the two are
within 3 ps, but 0.1.4 gives each input pin a capacitance range, which the timer uses, the upper end for late paths
and the lower end for early ones; 0.1.3 gives one value. For ``sg13g2_nand2_1`` pin A at the slow corner::

  0.1.4:  rise_capacitance : 0.00277468;  rise_capacitance_range (0.00242924, 0.0029993);
  0.1.3:  rise_capacitance : 0.00277468;  rise_capacitance_range (0.00277468, 0.00277468);

With the platform's standard-cell Liberty in a scratch copy of ``flow/kit.tcl``, the same report on the same
database gave::

  func   slow   core_clk       setup      -0.403       -0.403         1

equal to sign-off's -0.40275 ns. The flow is therefore pessimistic by the capacitance ranges, most at the slow
corner, and repairs more than sign-off needs.

Not done: the flow still reads revision 0.1.4, since a change of its Liberty redoes every stage from synthesis and
was not run in this session. The next build should read the Liberty that sign-off reads in every stage. Typical and
fast were not measured here; in signoff-06 their gaps were 0.012 to 0.045 ns.
