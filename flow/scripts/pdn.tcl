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

# The drop at each SRAM comes from its supply bars on M4 up through single vias to M5 and M6. M5
# pairs every 2.7 um are aligned so that one pair straddles the centre of each SRAM column, where
# the supply analysis draws the macro's current, and M6 runs at a third of the M7 pitch, which
# gives each SRAM enough vias between M5 and M6. With M5 every 5.4 um and M6 every 10.8 um the
# drop was 4.95%.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / 1000.0}]
set m5_pitch 2.7
set sram_centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_centers [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  }
}
# Aim the VDD strap's centre 0.096 um west of each SRAM's centre
set m5_width 0.216
set m5_offset 0
set worst_error 1e9
for {set step 0} {$step < 675} {incr step} {
  set offset [expr {$step * 0.004}]
  set error 0
  foreach center [lsort -unique $sram_centers] {
    set phase [expr {fmod($center - 0.096 - ($core_x + $offset + $m5_width / 2) + 100 * $m5_pitch, $m5_pitch)}]
    set error [expr {max($error, min($phase, $m5_pitch - $phase))}]
  }
  if {$error < $worst_error} {
    set worst_error $error
    set m5_offset $offset
  }
}
puts [format "M5 straps at offset %.3f um, %.3f um at most from an SRAM centre" $m5_offset $worst_error]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.6 -offset 1.5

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
