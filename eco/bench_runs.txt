# ======================================================================
# bench_runs.txt
# Bench runs of the patched copy beside design.json's
# ======================================================================
