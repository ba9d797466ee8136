# SRAM placement, keep-outs and tap cells

source [file join [file dirname [info script]] load.tcl]
read_slow_corner
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

# One SRAM per beam, numbered by the beam that the instance path names
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {\[(\d+)\]} $name -> beam] && ![regexp {beam_?(\d+)} $name -> beam]} {
      error "no beam number in $name"
    }
    dict set srams $beam $inst
  }
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
  error "SRAMs found for beams [lsort -integer [dict keys $srams]], not 0 to 7"
}
set master [[dict get $srams 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]

# Band widths across the data flow, in proportion to the logic of each band, so that the west
# inputs, the channel between the columns and the east lanes fill at the same density
set keep_out 1.0
set bands {
  west {{^g_beam\[\d+\]\.u_input}}
  channel {{^g_beam\[\d+\]\.u_queue} {^u_scheduler}}
  east {{^g_beam\[\d+\]\.u_insert} {^g_beam\[\d+\]\.u_lane}}
}
set areas [unit_areas]
set band_area {}
foreach {band patterns} $bands {
  dict set band_area $band [area_matching $areas $patterns]
  if {[dict get $band_area $band] == 0.0} {
    error "no logic found for the $band band ($patterns)"
  }
}
set logic_area [tcl::mathop::+ {*}[dict values $band_area]]
set free_width [expr {$core_right - $core_left - 2 * ($sram_width + 2 * $keep_out)}]
dict for {band area} $band_area {
  set width($band) [expr {$free_width * $area / $logic_area}]
  puts [format "%-8s %7.0f um2 of logic, %5.1f um wide" $band $area $width($band)]
}

# Columns on the site grid, column A (beams 0, 2, 4, 6) east of the west band with its pins facing
# the channel, column B (beams 1, 3, 5, 7) west of the east band with its pins facing back
set site [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set column_a [expr {$core_left + round(($width(west) + $keep_out) / $site) * $site}]
set column_b [expr {$core_left + round(($width(west) + $width(channel) + $sram_width + 3 * $keep_out) / $site) * $site}]

# Rows of the column at the floorplan's pitch, on the 2.16 um grid where the SRAM's M4 pins fall on
# M4 tracks, with the column centred in the core
set grid 2.16
set row_pitch [[odb::dbDoubleProperty_find $block sram_pitch_um] getValue]
set crossing [expr {$row_pitch - $sram_height}]
set stack_height [expr {3 * $row_pitch + $sram_height}]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set stack_bottom [expr {round((($core_bottom + $core_top - $stack_height) / 2.0) / $grid) * $grid}]

for {set row 0} {$row < 4} {incr row} {
  set y [expr {$stack_bottom + (3 - $row) * $row_pitch}]
  set west_sram [dict get $srams [expr {2 * $row}]]
  set east_sram [dict get $srams [expr {2 * $row + 1}]]
  place_macro -macro_name [$west_sram getName] -location [list $column_a $y] -orientation MY
  place_macro -macro_name [$east_sram getName] -location [list $column_b $y] -orientation R0
}

# Macro legality: fixed, inside the core, on the grid and clear of each other's keep-outs
set placed [dict values $srams]
foreach inst $placed {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]
      || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [dbu $site] != 0 || [$box yMin] % [dbu $grid] != 0} {
    error "[$inst getName] is off the grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other eq $inst} {
      continue
    }
    set x_overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]}]
    set gap [dbu [expr {$x_overlap ? $crossing : 2 * $keep_out}]]
    if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap
        && [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
      error "[$inst getName] and [$other getName] are too close"
    }
  }
}

# In front of each pin edge, half density over 4 um, which leaves room for the pin escapes and
# for the hold buffers that the SRAM inputs need at the fast corner
foreach inst $placed {
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[microns [$box xMax]] + $keep_out}]
    create_blockage -region [list $edge $bottom [expr {$edge + 4.0}] $top] -max_density 50
  } else {
    set edge [expr {[microns [$box xMin]] - $keep_out}]
    create_blockage -region [list [expr {$edge - 4.0}] $bottom $edge $top] -max_density 50
  }
}

# Keep-outs as cut rows, then tap cells, at the kit's 25 um spacing. Above and below each SRAM the
# rows are cut over half the crossing, so no cell stands between stacked SRAMs and the crossings
# keep all their M2 and M4 tracks.
tapcell -distance 25 -tapcell_master $settings(TAP_CELL_NAME) -endcap_master $settings(TAP_CELL_NAME) \
  -halo_width_x $keep_out -halo_width_y [expr {$crossing / 2.0}]

write_db $build/2_2_macros.odb
