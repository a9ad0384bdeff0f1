# ======================================================================
# two_column_misses.txt
# Known failures of the patched copy's two-column testbench build
# ======================================================================
#
# Each line names a run of the patched bench that fails in the two-column
# build, followed by its reason. None is known.
