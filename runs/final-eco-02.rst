.. ===========================================================================
.. final-eco-02.rst : hold cells on pad enable pins
.. ===========================================================================

=====================================================
Run final-eco-02: hold cells on pad enable pins
=====================================================

The first layout run of the two RTL changes after signoff-12 (flow of 4b5dc46, ten threads, build folder kept as
signoff-13's starting point) ran the two-pass final ECO of record final-eco-01. Its first pass gave nine pad enable
pins of m0 and m2 a ``dlygate4sd1_1``: their slow hold was 0.046 to 0.057 ns against the stage's 0.10 ns target, and
the eco stage's ratio of 2.3 between slow hold gained and fast setup lost allowed the cell on 0.21 to 0.28 ns of fast
setup. On those pins the cell cost 0.10 to 0.26 ns of fast setup, and the second pass measured::

  final eco: u_pad_m2_data0/c2p_en left at -0.031 ns of fast setup
  final eco: u_pad_m2_data7/c2p_en left at 0.019 ns of fast setup

The second pass sizes only standard logic cells, so it could not undo the delay cell. That database went on to
sign-off as it stood (record signoff-13, first build).

Commit df5b571 changes two things. An enable pin's hold cell is allowed at a ratio of 1.0, since the pad's enable
input loads a delay cell more at the fast corner. In the second pass's port sizing, a hold cell of the stage on a
path short of fast setup may step down to a cell of less gain (``dlygate4sd1_1`` to ``buf_2``), kept where every
pin of its port keeps 0.05 ns of slow hold.

Trial
-----

The second pass of df5b571 ran on the first pass's database of that build (five threads, outside the build). It
swapped all nine cells in its measuring session::

  final eco: final_hold_1024550 sg13g2_dlygate4sd1_1 to sg13g2_buf_2, u_pad_m2_data0/c2p_en fast setup -0.031 to 0.141 ns
  final eco: final_hold_224542 sg13g2_dlygate4sd1_1 to sg13g2_buf_2, u_pad_m0_data0/c2p_en fast setup 0.087 to 0.190 ns

and kept every swap in the edit session, then gave eleven output pins a hold cell. The worst slacks of the result,
read with the flow's STA on its own extraction, one corner to a session, are listed in the following table (ns).

=====  ==============  ==============  ==============
Mode   Slow setup      Fast setup      Output hold,
       and hold        and hold        slow
=====  ==============  ==============  ==============
func   +0.26, +0.05    +0.10, +0.05    +0.080
mbist  +0.25, +0.08    +0.10, +0.05    +0.080
shift  +0.30, +0.05    +2.40, +0.04    -
=====  ==============  ==============  ==============

Typical was not read, and no sign-off check ran on the trial's database.

Decision: the layout run goes on from the timing ECO's database with the final ECO of df5b571 (both passes again,
since the first pass's rule changed too), and that build is signed off as run signoff-13.
