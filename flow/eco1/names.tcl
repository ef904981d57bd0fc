# The rounds' new cells under names of their own: a cell that the rounds created under the name of a cell of the
# start that the patch removed is renamed with the ECO's prefix (eco1_), since the ECO's sign-off and its exception
# list tell the start's cells from new ones by name. In E17 the top's antenna rounds named two new diodes
# eco_diode_43 and eco_diode_44, the first names free at the time, which were those of two start diodes that the
# patch had swept; compared by name, they read as start cells moved by up to 800 um.
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set file [open $::env(ECO_REMOVED)]
set removed [split [string trim [read $file]] \n]
close $file
set renamed 0
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set unit [file dirname $name]
  set new [expr {$unit eq "." ? "eco1_$name" : "$unit/eco1_[file tail $name]"}]
  if {[$block findInst $new] ne "NULL" || ![$inst rename $new]} {
    error "eco1 names: $name not renamed to $new"
  }
  puts "eco1 names: the new cell $name renamed $new"
  incr renamed
}
puts "eco1 names: $renamed new cells renamed, of [llength $removed] names that the patch removed"
write_db $::env(ECO_OUTPUT_ODB)
