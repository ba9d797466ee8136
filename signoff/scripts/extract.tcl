# Parasitic extraction of a routed database for the project's own timing scripts
# Run: ODB=... SPEF=... openroad -no_init -no_splash -exit signoff/scripts/extract.tcl

set database $::env(ODB)
set spef $::env(SPEF)
read_db $database

# An unrouted database would give a SPEF of pin capacitances alone
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "extract: $database has no routed nets"
  exit 1
}

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef.tmp
file rename -force $spef.tmp $spef
puts "extract: $routed routed nets of $database written to $spef"
