.. ===========================================================================
.. crossing-port-reset-01.rst : port reset into the links' io logic
.. ===========================================================================

=====================================================
Run crossing-port-reset-01: port reset into io logic
=====================================================

A member port reset cleared the link's token machine, send state and parser through ``u_io_port_reset``, whose
input came straight from ``reset_hold``, a ``core_clk`` register. The reset therefore asserted at a moment set by
``core_clk``. The operation record of ``member_link`` (``op_active``, ``mcmd_started``, ``op_id``, ``next_id``, the
timer, ``aborting``, ``result_hold``, ``done_toggle``) is on ``rst_n`` alone and takes its next values from that
logic through ``mcmd_begin`` and ``status_for_op``. A reset that fell in the capture window of an ``io_clk`` edge
could leave the record half updated, and the operation then waited until ``rst_n``. Zero-delay simulation cannot show
this, and the crossing check passed it, because its reset scheme judges only that the reset reaches reset
synchronizers.

Each link now carries ``reset_hold`` into ``io_clk`` through ``u_hold_sync``, and ``u_io_port_reset`` takes the
synchronized ``hold_io``, so the link's io reset asserts just after an ``io_clk`` edge. The core side sees
``hold_io`` through ``u_held_sync`` and releases ``reset_hold`` once the io side holds it. ``port_phy`` still takes
``port_rst_n`` directly, so the pad drivers release at once. The host link has the same structure (commit 724a088).

The port logic still clears through the reset pins of its flops, and static timing does not follow paths through
those clear arcs. Timed with OpenSTA's preset and clear arcs enabled, the placed database of commit 724a088 took
9.47 ns from ``u_hold_sync.stage2`` through the port logic to ``op_id[3]/D`` of member link 0, against 9.33 ns
required. The record therefore takes ``mcmd_begin`` and ``status_for_op`` masked by the same hold (commit 88296b3).
The mask is an ordinary ``io_clk`` path, of 1.76 to 2.20 ns into the record, and it settles before the reset starts
to clear the port logic.

Both databases were built with ``make synth`` and ``make place-db`` (``THREADS=4``) in flow folders of their own,
before on commit c5c2b07 and after on commit 88296b3, which also holds the port changes of commits 0fd61a7 and
c314dc3. The crossing check reads the final database, so each placed database, with its scan chains, was linked as
``final.odb``, and ``signoff run signoff/rbc_chip.toml -D flow=FOLDER --only crossings`` (signoff 1.6d) ran on each.
Before, the check listed the link's own io reset among the port reset's crossings::

  func  u_core.u_member_link0.reset_hold  core_clk  u_core.u_member_link0.u_io_port_reset.stage1  io_clk
        reset/u_core.u_host_link.reset_hold
  PASS  crossings    17 of 17 items passed, 16 s

After, the port reset reaches the link through a synchronizer, and the handshake back is a second one::

  func  u_core.u_member_link0.reset_hold  core_clk  u_core.u_member_link0.u_hold_sync.stage1  io_clk
        synchroniser/u_core.u_host_link.reset_hold
  func  u_core.u_member_link0.u_hold_sync.stage2  io_clk  u_core.u_member_link0.u_held_sync.stage1  core_clk
        synchroniser/u_core.u_port_*.rx_alive
  PASS  crossings    18 of 18 items passed, 14 s

The crossings of the port reset in the func mode, from ``crossings.tsv`` of each run, are listed in the following
table. The mbist mode has the same counts, and the shift mode has none. The core reset of each link joined the reset
scheme with commit c314dc3, which holds the port while the core is in reset.

==========================================================  ==================  ==================
Crossing (func mode)                                        Before (c5c2b07)    After (88296b3)
==========================================================  ==================  ==================
``reset_hold`` to a link's ``u_io_port_reset`` (reset)      10                  0
``reset_hold`` to a link's ``u_hold_sync`` (synchroniser)   0                   5
``hold_io`` to a link's ``u_held_sync`` (synchroniser)      0                   5
``reset_hold`` to the ``port_phy`` resets (reset)           30                  30
Core reset to the ``port_phy`` resets (reset)               0                   30
Items of the crossing check                                 17 of 17 pass       18 of 18 pass
Crossings counted by the check, all modes                   7,678               7,734
==========================================================  ==================  ==================

Before the new entries were written, the placed database of commit 724a088 failed the check with 35 unlisted
crossings in each of func and mbist (the core reset into ``port_phy`` and ``hold_io`` into ``u_held_sync``).

The flow's placement timing of the same two databases (``make timing STAGE_NAME=place``, ideal clocks) gave
``io_clk`` setup +1.913 ns before and +2.094 ns after in func. In shift mode the recovery of the launch flops from
``rst_n``, which fails at placement before repair in both, went from -3.247 ns (88 endpoints) to -3.712 ns (97).

Not checked: the hazard itself, which no zero-delay simulation shows, and the routed database. The outputs of
``port_phy``'s io side still change at the port reset's own moment. They reach the operation record only through one
register stage of the link, whose value has a whole ``io_clk`` cycle to settle before the record samples it, and
which the link's io reset clears one or two cycles later.
