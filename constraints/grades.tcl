# ============================================================================
# grades.tcl : clock periods and boundary budgets of each speed grade
# ============================================================================

# GRADE in the environment names the grade. Unset or empty is the released
# 130 GBd grade, so that releases 1.0 and 1.1 read their own numbers.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
} else {
  set grade 130gbd
}

# Periods in ps. The partition budgets are the top's share of a path across
# the partition boundary: inputs arrive that long after the edge, outputs
# are needed that long before the next one.
#          clk     axi_clk  partition in  partition out
set grade_table {
  130gbd  {984.6   1969.2   600           650}
  140gbd  {914.2   1828.4   600           580}
}
if {![dict exists $grade_table $grade]} {
  error "grades: no speed grade $grade"
}
lassign [dict get $grade_table $grade] clk_period axi_period partition_input_max partition_output_max
