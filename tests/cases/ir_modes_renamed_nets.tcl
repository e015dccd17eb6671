# Nets renamed in the database

# Rename every eighth signal net, so that the database no longer matches the
# simulated netlist and the dump names none of those nets' pins
set renamed 0
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  incr count
  if {$count % 8 == 0} {
    $net rename renamed_net_$count
    incr renamed
  }
}
puts "ir_modes_renamed_nets: $renamed of $count signal nets renamed"
