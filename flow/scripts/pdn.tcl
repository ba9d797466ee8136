# Power grid

source [file join [file dirname [info script]] load.tcl]
read_slow_corner
read_db $build/2_4_pins.odb

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# M2 doubles the M1 rails as in the kit's own grid, so that the stacked vias from M5 land on M2.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 5.4 um, so that at least one pair crosses every 8.36 um wide SRAM and its M4 supply
# bars. M6 runs east to west over the SRAMs and is kept sparse there for the signals.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5

# Mesh
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, and the DRC deck wants 45 nm between V6 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the kit's via rules on wide straps.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs, supplied through the M5 straps that cross their M4 bars
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply pin joined to its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

# The platform gives M8 and M9 no resistance, which the grid analysis needs. The figures are the
# kit's extraction rules.
set_wire_parasitics
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every instance reaches the block's pins through the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_5_pdn.odb
