.. ===========================================================================
.. pad-cap-01.rst : what the 0.28 to 0.29 pF over the pad pins' 10 pF is
.. ===========================================================================

=====================================================================
Run pad-cap-01: the load on the pad pins, split into its parts
=====================================================================

Sign-off's capacitance items fail on 45 pad pins at 10.28 to 10.29 pF against the 10 pF that the pads' delay tables
reach (release 1.2, run signoff-09, and run signoff-10). Earlier records and the pending row put the 0.29 pF down to
the bond pad. This run read the load of each pad net on signoff-10's final database and found that it is the pad
cell's own pin capacitance, and that the bond pad and the wire add nothing.

How it was run
--------------

``make pad-load STAGE_NAME=final FLOW_DIR=<signoff-10's flow folder> THREADS=4`` (commit of this record,
``flow/pad_load.tcl``): one session per corner (slow, typical, fast) in the func mode, the chip extracted as sign-off
extracts it and the corner's capacitance scale applied, as ``make slack`` does. For every output and bidirectional
port it prints the board load that the SDC sets on the port, the pin capacitance of the other cell pins on the net,
and the extracted wire capacitance, and writes the timer's ``report_net`` of each net beside the table. About 3.5
minutes for the three corners. The report judges nothing.

Result
------

Excerpt of the three tables (fF; the 45 bidirectional pads give the same figures as ``host_data[0]``, and the six
output-only pads those of ``alert``)::

  corner   port           pad_cell                board_fF  pad_pin_fF  wire_fF   total_fF
  slow     host_data[0]   sg13g2_IOPadInOut16mA   10000.000    292.156    0.000  10292.156
  typical  host_data[0]   sg13g2_IOPadInOut16mA   10000.000    284.242    0.000  10284.242
  fast     host_data[0]   sg13g2_IOPadInOut16mA   10000.000    278.191    0.000  10278.191
  slow     alert          sg13g2_IOPadOut16mA     10000.000      0.000    0.000  10000.000

The pad pin's own capacitance in the kit's pad Liberty (``pin (pad)`` of ``sg13g2_IOPadInOut16mA``) is, at the
slow corner::

  capacitance : 0.271577;
  rise_capacitance_range (0.240067, 0.292156);
  fall_capacitance_range (0.249869, 0.288338);

and the top of the rise range is 0.284242 pF at the typical corner and 0.278191 pF at the fast corner. The extra load
is therefore exactly the top of the pad pin's own rise capacitance range at each corner. The timer's own report of the net,
which the same run writes (``pad_load_final_func_slow_nets.rpt``, ``report_net``), says the same::

  Pin capacitance: 10240.066-10292.156
  Wire capacitance: 0.000
  Driver pins
   host_data[0] bidirect port pin 10000.000
   u_pad_host_data0/pad bidirect (sg13g2_IOPadInOut16mA) 240.067-292.156
  Load pins
   IO_BOND_u_pad_host_data0/pad input (bondpad_70x70)

The bond pad (``bondpad_70x70``) has no Liberty model and no pin capacitance, and the pad net has no routed wire (it is
not a net of the extraction), so neither adds anything. The pad's delay tables are indexed by
``total_output_net_capacitance`` from 1 to 10 pF; the output-only ``sg13g2_IOPadOut16mA`` has no capacitance on its
pad pin and tables from 1 to 15 pF, which is why its six pins pass at 10.000 pF. The bidirectional pad's pin carries
its own receiver and clamp capacitance, so the load on its driver is the board's 10 pF plus 0.28 to 0.29 pF, whatever
the layout does.

Decision
--------

The cause is neither the layout nor the choice of drive: with the specification's 10 pF board load on the port, no
bidirectional pad of the kit can be inside its 10 pF tables, since its own pin adds to the load. The pending row, the
README and the integration notes now name the pad's own pin capacitance instead of the bond pad; the earlier run
records (signoff-03 and after) keep their words, and this record corrects them. The row stays open with this cause.

Sign-off with the corrected row
-------------------------------

Sign-off's electrical group alone, on signoff-10's database with the pending row of this record's commit (``signoff
run signoff/rbc_chip.toml --only electrical -j 4`` with an ``--out`` folder of its own, signoff 1.6d, 394 s)::

  OPEN  electrical   19 of 28 items passed, 394 s
          fail capacitance/func/slow_1p08V_125C: 45 pins over; worst u_pad_host_data0/pad 1.029e+04 fF (at most
               1e+04), ... [open: the 45 bidirectional pad pins ...]
          note: 51 listed pad pins face the board: their load is held to their delay tables' range, and their slew
                is not judged

The nine capacitance items (three modes, three corners) each have the same 45 pins and are open under the row; slew
and fanout pass, as in signoff-09 and signoff-10.
