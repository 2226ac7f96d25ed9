place-02: scan enable and reset bypass left unrepaired
=====================================================

Same floorplan as place-01. Placement finished, and the shift-mode report at
the slow corner (ideal clocks, placement parasitics) showed::

   shift  core_clk       setup    -133.676  -609177.691     15112

   8429   59.580  158.508   36.228   56.380 ^ u_pad_scan_en/p2c (sg13g2_IOPadIn)
    17    0.862    9.878    5.749    6.150 v _51709_/Y (sg13g2_nand2_1)

Cause
-----

``repair_design`` ran with the functional constraints loaded, which hold
``scan_en`` and ``test_mode`` at 0. The resizer leaves alone every net that a
constant holds, so the scan enable net (8,429 loads, 59.6 pF) and the reset
bypass nets behind the reset synchronizers' test-mode muxes were never
buffered, although its own summary reported no remaining violation.

Fix
---

After global placement and scan stitching, the place stage lifts every case
analysis (found pin by pin with ``sta::pin_case_logic_value``) before
``repair_design``. Timing-driven global placement still uses the functional
constraints. Mode timing is reported in separate sessions, each with its own
constraints.

======================================  ============  ============
Slow corner, ideal clocks               place-02      place-03
======================================  ============  ============
shift core_clk setup WNS (ns)           -133.676      -3.667
shift core_clk setup TNS (ns)           -609177.7     -5184.1
shift failing endpoints                 15112         4630
func core_clk setup WNS (ns)            -1.280        -0.560
scan_en pad load (pF)                   59.6          0.21
scan_en pad output slew (ns)            158.5         0.57
======================================  ============  ============

The RTL changed between the two runs (42,818 cells with 8,429 flops, then
43,564 with 8,461), so the functional figures are not strictly comparable.
The remaining shift misses are the reset and scan enable trees into the
falling-edge launch flops, which have half a cycle after the latest input
change. Timing repair after the clock tree is meant to close them.
