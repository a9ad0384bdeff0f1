# ======================================================================
# grade_1300.sdc
# 1.3 GHz speed grade, read ahead of func.sdc or shift.sdc
# ======================================================================

# The mode files read this grade's compute period and port budgets
set ::speed_grade 1300
