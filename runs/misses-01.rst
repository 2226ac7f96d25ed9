.. ===========================================================================
.. misses-01.rst : the three remaining misses, their attempts and causes
.. ===========================================================================

===============================================================
Record misses-01: the remaining misses and the attempts on them
===============================================================

Release 1.2 (run signoff-09, reproduced from an empty build folder by run signoff-10) ends SIGNOFF OPEN with 26 checks
passed. Three items are open, each a row of ``signoff/pending``. This record gathers, for each, the recorded attempts,
the best figure and what limits it. It adds no run of its own beyond ``pad-cap-01``; every line names the run,
record or commit where the attempt stands.

Capacitance of the pad pins (electrical)
----------------------------------------

Best figure: 45 pins over, at 10.292 pF (slow), 10.284 pF (typical) and 10.278 pF (fast) against 10 pF, the same in
every mode (signoff-09 and signoff-10). No core pin is over its limit, and slew and fanout pass.

=====  ==========================================================  ===================  ======================================
No.    Attempt                                                     Where                Result
=====  ==========================================================  ===================  ======================================
1      Slew and capacitance repair on the sign-off extraction,     signoff-03 to        Core pins over: 6 (signoff-03), 5 at
       then the final ECO stage's halfway buffers on core pins     signoff-09, commit   the slow corner (signoff-07, -08),
       over their limit                                            ee12f0d              none (signoff-09, -10). The 45 pad
                                                                                        pins unchanged
2      Pad choice: the delay tables of every pad of the kit read   README, section 2;   Every bidirectional and tri-state pad
       at the three corners                                        this record          (4, 16 and 30 mA) ends at 10 pF;
                                                                                        output-only pads reach 15 or 30 pF and
                                                                                        serve the six output-only pins, which
                                                                                        pass. The data and frame pins of the
                                                                                        half-duplex ports need bidirectional
                                                                                        pads
3      The load on each pad net split into board load, cell pins   pad-cap-01           The 0.28 to 0.29 pF is the pad cell's
       and wire (``make pad-load``)                                                     own pin capacitance; the bond pad and
                                                                                        the wire add nothing
=====  ==========================================================  ===================  ======================================

Limited by: the kit's bidirectional pads, whose own pin adds 0.28 to 0.29 pF to the specification's 10 pF board load
while their tables stop at 10 pF. Passing would need a smaller board load than the specification gives.

Routing: ``top_layer`` (a ``tool:`` row)
----------------------------------------

Best figure: 61 items, one for each signal pad's port, whose pin is its bond pad on TopMetal2. Every routed signal
wire ends at Metal5 (own check ``check-floorplan-final``, routing-layers, on the final database).

=====  ==========================================================  ===================  ======================================
No.    Attempt                                                     Where                Result
=====  ==========================================================  ===================  ======================================
1      Retried with signoff 1.6d on release 1.0's database         signoff-04's         61 items
                                                                   database (pending
                                                                   row)
2      Retried on the port ECO database of the rebuild after       commit 07a4442       61 items
       release 1.1
3      Full sign-off from an empty build folder                    signoff-10           61 items
4      Routing group alone on signoff-10's final database, twice   signoff-10, section  61 items each time (447 s and 496 s)
       in two sessions, each in a folder of its own                "Routing retried"
=====  ==========================================================  ===================  ======================================

Limited by: the command counts ports, and a padded chip's ports are its bond pads on TopMetal2.

Mutants over all modules
------------------------

Best figure: 25 of 30 against 26 on the present machine (signoff-07 to signoff-10, the CI runs of e91a627 and
51a78e7, three mutants-only runs); 26 of 30 in signoff-03, signoff-06 and the CI runs of b6e70d4 and fcad87a on an
earlier machine, where sign-off's analysis set survivor 23 aside. Control mutants 17 of 20 against 14.

=====  ==========================================================  ===================  ======================================
No.    Attempt                                                     Where                Result
=====  ==========================================================  ===================  ======================================
1      Faults planted in the nine SRAM models (mbist_faults)       commit 14a1dd3       The MBIST compare mutant is caught
2      Sweep share measured in three accounting windows            commit 1d0bfb0       The arbiter's unreset usage mutant is
       (sweep_share)                                                                    caught
3      A second ``rst_n`` pulse in an m1 packet with the port      commit 870e2cd       Fails on a copy whose m1 launch reset
       clocks stopped (resets), aimed at survivor 10                                    synchronizer loses its reset; survivor
                                                                                        10 still survives (its domain releases
                                                                                        on the same edge)
4      Survivor 23's set-aside analysis: ``patience`` 8 and 16,    README (fcad87a),    58 s of CPU against the check's 23 s;
       and the analysis run alone without its CPU limit            mutants-01           the property is proved, so survivor 23
                                                                                        changes no pin
=====  ==========================================================  ===================  ======================================

Limited by: the five survivors change no pin (Pennant-RBC Verification, section 5.1, gives the reason for each), and
on the present machine sign-off cannot finish the analysis that would set survivor 23 aside within its limit. The
design and the draw stay as they are.
