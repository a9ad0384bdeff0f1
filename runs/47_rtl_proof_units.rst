.. ======================================================================
.. 47_rtl_proof_units.rst
.. The RTL proof against release 1.4, unit by unit
.. ======================================================================

==================================================
Run 47: the RTL proof against release 1.4 by units
==================================================

Run 46 left the proof of the release RTL against release 1.4 undecided:
one job over the whole design ran out of its 1,800 s budget, a job of
6,000 s ended after 2,178 s because no relation between the registers of
the two designs was found, and a job with both resets named ran out of
3,600 s. The only RTL change since run 43, whose whole-design proof
passed in 470 s, is the packing of partial control's three arrays: the
release writes each 32-bit word as a register of its own
(``accumulator_12[c][s]``), the packed tree as bits of one vector
(``accumulator_12[n]``), so that the checker had no names to start from.

``make rtl-equiv`` now cuts the proof in two (commit ``f030d8b``):

* partial control alone, release 1.4's module against the tree's, at
  four and at two columns, its new ``scan_en`` input tied to 0 in its
  netlist;
* the top at four columns, with partial control a black box on both
  sides, compared at its pins. The tree's box has a ``scan_en`` pin that
  the release's lacks; it is taken off after a check that the top's
  ``scan_en`` drives it straight, which the top's job holds at 0, the
  value that the unit's proof gave it.

Together they cover the design: the top's proof shows the rest equal
with the box's outputs taken as the same free values on both sides, and
the unit's proof shows the box's contents equal. Commit ``f030d8b``, 8
threads, in the working tree:

.. code-block:: text

   proof  exit  seconds
   partial_control_4 0 139
   partial_control_2 0 178
   top 0 228
   PASS: RTL equal to 8fec3af

Each proof ended with exit 0, equal in mode ``replace`` with registers
free, the top's with one black box compared at its pins.

The whole check took 9 min 23 s. Planted faults, each on a copy (``make
rtl-equiv-fault``, which stops at the first proof that finds a
difference):

================================================  ===========================  ===================
Planted fault                                     Result                       Time (threads)
================================================  ===========================  ===================
Accumulator slot's gate without its select term   partial control at four      31 s (4)
(``slot_gate_term_deleted.patch``)                columns: exit 1,
                                                  ``operand_9[64]`` differs
                                                  after 6 cycles
Adder gate without its reset term                 units exit 0; top: exit 1,   139 + 203 + 1,487 s
(``adder_gate_term_deleted.patch``)               ``res_data[101]`` differs    (8)
                                                  after 7 cycles
Weight bank's gate without its write term         units exit 0; top: exit 2,   138 + 213 + 1,719 s
(``gate_term_deleted.patch``)                     no register relation found   (4)
================================================  ===========================  ===================

The units pass on the two faults outside partial control, as they
should. The weight bank's fault stays undecided, as in the whole-design
job of run 45: it shows only after a fill and a read of the same bank.
The two fault runs of the top ran beside each other and beside the
release run's layout, so their times are longer than a proof alone.
Partial control's feed gate held high was not tried again: by a reading
of the RTL, not a proof, the requantizer's outputs are used only with its
valid flag, so that no output of the unit may differ.

A first form of the check wrote the candidate's gates to a file ending in
``.v``; synthesis picks the form of a dump by its suffix and wrote
behavioural Verilog, which the port step refused ("no module
partial_control"). The gates are now written to ``.gates.v``. The port
step (``tools/unit_ports.py``) is tested on a small netlist
(``tests/test_unit_ports.py``) and stops on each bad input there: an
input that the release lacks without a value, a port that the tree lost,
a box pin driven by logic, and one driven by an input held at another
value.
