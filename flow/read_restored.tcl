# Fujairah-ITS routed stage from its DEF, checked by the router

source flow/settings.tcl
set results $::env(RESULTS)
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results/$stage.def

# Check every net on the layout as it now stands
detailed_route -check_only -output_drc $results/${stage}_check.rpt -verbose 1
set file [open $results/${stage}_check.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "restored: $violations violations"
if {$violations} {
  error "restored: the router finds $violations violations in $stage.def"
}
check_placement -verbose

write_db $results/$stage.odb
