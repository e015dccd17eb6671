# Fujairah-ITS speed grade settings

# Release 1.1's constraints, unless a speed grade's targets name the grade's
# own settings, which follow flow/settings.tcl
set mode_sdc_dir constraints
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
