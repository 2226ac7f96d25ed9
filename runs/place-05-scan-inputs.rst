place-05: scan inputs gated, clock ports not counted as endpoints
================================================================

place-04 reported, at the slow corner with ideal clocks::

   func   io_clk         setup      -2.011      -12.356         8
   Startpoint: m0_data[2] (input port clocked by m0_rx_clk)
   Endpoint: u_core.u_port_m2.launch_frame$_DFF_PN0_
   [ERROR FLW-0041] func: 5 unconstrained endpoints

Cause
-----

Each chain head took its scan input straight from the m0 data pad, so in
function every m0 pad also drove a chain head's SCD pin across the die. That
path falls under the 7.0 ns bound from the received clocks to io_clk, and the
4.5 ns input delay and the pad alone use most of it.

The five unconstrained endpoints were the forwarded clock ports
(``host_tx_clk`` to ``m3_tx_clk``), which carry a generated clock and no data.
In shift mode the m0 data ports were listed too, because their pads are held
disabled there. The early sign-off run found neither kind unconstrained.

Fix
---

``rbc_chip`` now gates each scan input with ``test_mode`` in a kit AND cell
(``u_scan_in_gate0`` to ``7``), and the chains start from the gate outputs.
The timing stage no longer counts an output port that is a clock source or
whose pad enable is constant 0 in the mode, and names each one it skips in
its log.

==============================  ==========  ==========
func, slow corner               place-04    place-05
==============================  ==========  ==========
io_clk setup WNS (ns)           -2.011      0.284
io_clk setup failing            8           0
core_clk setup WNS (ns)         -0.920      -0.599
Unconstrained endpoints         5           0
==============================  ==========  ==========

The RTL shrank between the two runs (43,393 to 36,713 cells), so only the
io_clk and endpoint rows are caused by this change.
