.. ======================================================================
.. 04_mutant_false_failure.rst
.. Mutant runs that failed with no mutant on
.. ======================================================================

==================================
Run 04: mutant runs failing unmutated
==================================

The first sign-off run of the mutants stopped with an error, because the
testbench failed on the RTL as the mutant flow reads it, with no mutant
switched on. The same runs passed on the RTL as written.

The mutant flow flattens the RTL and writes it out again. A variable
part-select write (``collect[8*collect_index +: 8]`` in ``partial_control``)
becomes a select at a negative offset there, and the simulator read that
select without its shift, so result codes landed in the wrong slots. The
preload write of the intermediate bank (``intermediate_next[64*w +: 64]``)
had the same form.

Both writes were changed to constant slices under a decoded enable, which
describes the same registers. Two array reads that could run past their
last entry (the base pipeline's entry selects and the column's sticky
index) were also brought into range, since such reads read differently
in the simulator and in synthesis. Commit ``997c783`` carries the fix.
The mutant check passed in the whole sign-off run on that commit (run
05), with 27 of 30 mutants caught over all modules and 17 of 20 in
control logic.
