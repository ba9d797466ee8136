# SLVT share of the placed cells and core utilization
# Run: ODB=build/flow/final/bowfin_sfa.odb openroad -no_init -no_splash -exit signoff/scripts/cell_mix.tcl

set database $::env(ODB)
if {![file exists $database]} {
  puts "cell_mix: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set microns_per_dbu [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc area_um2 {master} {
  global microns_per_dbu
  return [expr {[$master getWidth] * [$master getHeight] * $microns_per_dbu * $microns_per_dbu}]
}

# Count logic cells by flavour
# Taps, fillers and decaps carry no signal pin and are left out of the share. They still take
# room, so taps count towards utilization, and fillers and decaps count as free space.
set logic_cells 0
set flavour_cells {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]

  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    continue
  }
  incr logic_cells
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavour_cells $flavour
}

if {$logic_cells == 0 || $unplaced > 0} {
  puts "cell_mix: $logic_cells logic cells, $unplaced instances unplaced in $database"
  exit 1
}

# Core area from the rows
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * $microns_per_dbu * $microns_per_dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "cell_mix: $database"
puts [format "  logic cells       %7d" $logic_cells]
foreach flavour [lsort [dict keys $flavour_cells]] {
  set count [dict get $flavour_cells $flavour]
  puts [format "  %-5s             %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $logic_cells}]]
}
puts [format "  cell area         %9.1f um2" $cell_area]
puts [format "  macro area        %9.1f um2" $macro_area]
puts [format "  core area         %9.1f um2 (%.2f x %.2f um)" $core_area \
  [expr {[$core dx] * $microns_per_dbu}] [expr {[$core dy] * $microns_per_dbu}]]
puts [format "  core utilization  %7.1f%%" $utilization]

# SLVT limit of the specification
set slvt_limit_pct 28.0
set slvt_cells [expr {[dict exists $flavour_cells SL] ? [dict get $flavour_cells SL] : 0}]
set slvt_pct [expr {100.0 * $slvt_cells / $logic_cells}]
puts [format "FIGURE slvt_share_pct %.2f" $slvt_pct]
puts [format "FIGURE core_utilization_pct %.2f" $utilization]
if {$slvt_pct > $slvt_limit_pct} {
  puts [format "cell_mix: FAIL, SLVT share %.2f%% is over %.0f%%" $slvt_pct $slvt_limit_pct]
  exit 1
}
puts [format "cell_mix: PASS, SLVT share %.2f%% within %.0f%%" $slvt_pct $slvt_limit_pct]
