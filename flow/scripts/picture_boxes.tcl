# Instance boxes of a database, one line each (name, master, x0 y0 x1 y1 in um), for the picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die - [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "[$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
