.. ===========================================================================
.. mbist-1.0.rst : memory BIST on the RTL and the release netlist
.. ===========================================================================

=========================================
MBIST 1.0: March pass of the release chip
=========================================

The memory BIST runs one March pass over all nine SRAM macros, started and read over the host port with the packets
of the Pennant-RBC Interface Specification, section 10. The figures come from run signoff-04 (release 1.0).

Cycle count
-----------

The bench's ``mbist`` run measures 5,130 core cycles from the start packet to the done flag, against 30,000, and reads
``MBIST_RESULT`` (no failing macro) and ``MBIST_CYCLES`` over the host port::

  FIGURE mbist_cycles 5130
  BENCH PASS

The figure is the same on the RTL (sign-off's bench check) and on the final netlist of the release database
(sign-off's gatesim check). The gate-level runs are zero-delay: sign-off flattens the netlist and simulates it with
Verilator, with the SRAM behaviour models in place of the macros, from four starts (all ones and three random seeds).
No SDF was simulated.

Planted faults
--------------

``make check-mbist-faults`` plants a stuck-at bit and a coupling fault in each macro and port in turn (RTL with the
project's SRAM models, which are first compared with the kit's models) and checks that the March pass reports exactly
the failing macro in ``MBIST_RESULT`` over the host port. The outcomes are listed in the following table.

==========  ====  ===============================================  ========  ============
Macro       Port  Planted fault                                    Detected  MBIST_RESULT
==========  ====  ===============================================  ========  ============
host write  A     stuck-at-0, word 0x00 bit 3                      yes       0x1
host write  A     coupling, write 0 to 1 at 0x10 sets 0xc0 bit 5   yes       0x1
host write  B     stuck-at-1, word 0x00 bit 16                     yes       0x1
host write  B     coupling, write 0 to 1 at 0xe0 sets 0x20 bit 18  yes       0x1
host read   A     stuck-at-1, word 0x2a bit 10                     yes       0x2
host read   A     coupling, write 0 to 1 at 0xdf sets 0x25 bit 12  yes       0x2
host read   B     stuck-at-0, word 0x35 bit 23                     yes       0x2
host read   B     coupling, write 0 to 1 at 0x11 sets 0xc3 bit 25  yes       0x2
m0 staging  A     stuck-at-0, word 0x4f bit 17                     yes       0x4
m0 staging  A     coupling, write 0 to 1 at 0x12 sets 0xc6 bit 19  yes       0x4
m0 staging  B     stuck-at-1, word 0x5a bit 30                     yes       0x4
m0 staging  B     coupling, write 0 to 1 at 0xde sets 0x2a bit 0   yes       0x4
m1 staging  A     stuck-at-1, word 0x74 bit 24                     yes       0x8
m1 staging  A     coupling, write 0 to 1 at 0xdd sets 0x2f bit 26  yes       0x8
m1 staging  B     stuck-at-0, word 0x7f bit 5                      yes       0x8
m1 staging  B     coupling, write 0 to 1 at 0x13 sets 0xc9 bit 7   yes       0x8
m2 staging  A     stuck-at-0, word 0x99 bit 31                     yes       0x10
m2 staging  A     coupling, write 0 to 1 at 0x14 sets 0xcc bit 1   yes       0x10
m2 staging  B     stuck-at-1, word 0xa4 bit 12                     yes       0x10
m2 staging  B     coupling, write 0 to 1 at 0xdc sets 0x34 bit 14  yes       0x10
m3 staging  A     stuck-at-1, word 0xbe bit 6                      yes       0x20
m3 staging  A     coupling, write 0 to 1 at 0xdb sets 0x39 bit 8   yes       0x20
m3 staging  B     stuck-at-0, word 0xc9 bit 19                     yes       0x20
m3 staging  B     coupling, write 0 to 1 at 0x15 sets 0xcf bit 21  yes       0x20
window 0    A     stuck-at-0, word 0xe3 bit 13                     yes       0x40
window 0    A     coupling, write 0 to 1 at 0x16 sets 0xd2 bit 15  yes       0x40
window 1    A     stuck-at-1, word 0x08 bit 20                     yes       0x80
window 1    A     coupling, write 0 to 1 at 0xd9 sets 0x43 bit 22  yes       0x80
map         A     stuck-at-0, word 0xff bit 63                     yes       0x100
map         A     coupling, write 0 to 1 at 0x18 sets 0xd8 bit 61  yes       0x100
none        -     none                                             -         0x000
==========  ====  ===============================================  ========  ============

The bench's ``mbist_faults`` run plants the same kinds of fault in two passes of seven or eight macros each and
checks the reported macros, then a clean pass that reports none. It passes on the RTL and, from all four starts, on
the final netlist (gatesim)::

  first faulty pass: 16 faulty accesses
  second faulty pass: 17 faulty accesses
  -- a clean pass reports no macro
  BENCH PASS
