.. ===========================================================================
.. mutants-01.rst : the mutant check on the present machine
.. ===========================================================================

=======================================================
Run mutants-01: the mutant check on the present machine
=======================================================

The CI run of commit e91a627 on a fresh machine, with no pending row for the mutant bar, failed on the mutant check
alone. Three mutants-only runs (``signoff run signoff/rbc_chip.toml --only mutants -j 4``) on the same machine, beside
a flow build, gave the same figure. Sign-off's lines from the CI run::

  FAIL  mutants      1 of 2 items passed, 287 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          note: survivor 23 (all): rtl/sync_bit.v:21: u_core.u_host_link.u_cmd_fifo.g_sync[1].u_rd_gray_sync.stage2
                is never reset

Survivor 23 changes no pin. In the command FIFO of four entries, bit 1 of the read pointer seen by the write side
enters only the full compare, which with bit 2 still at its reset value cannot match, and the stage reloads from its
reset first stage on the first io_clk edge while the write side's reset is still held. Sign-off sets such a survivor
aside by rule when its analysis (a property-directed reachability proof in ``yosys-abc``) finishes within a CPU limit
of 23 s, given in its command file ``mutants/proofs/spread23.log.cmd``. The analysis input of one run was copied
while the proof ran and the same command was run on it without the limit::

  yosys-abc -c 'read_blif spread23.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
  Property proved.  Time =    52.58 sec
  User time (seconds): 57.95

So on this machine the check cannot set survivor 23 aside, and it counts 25 of 30 against the bar of 26 in every run.
In signoff-03, signoff-06 and two CI runs on an earlier machine the analysis finished within the limit (26 of 30).

========================  =========================  ================================
Run                       Machine                    Draw over all modules
========================  =========================  ================================
signoff-03, -06           earlier                    26 of 30 (survivor 23 set aside)
CI of b6e70d4, fcad87a    earlier                    26 of 30 (survivor 23 set aside)
signoff-04, -05           earlier                    25 of 30
CI of e91a627             present                    25 of 30
mutants-only, three       present, beside a build    25 of 30
========================  =========================  ================================

Decision: the pending row for the mutant bar stands again, with this figure and cause. No test was added, since the
four other survivors are explained in Pennant-RBC Verification, section 5.1, and survivor 23 is unobservable.
