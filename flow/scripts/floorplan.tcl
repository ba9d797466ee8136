# Outline, rows and tracks

source [file join [file dirname [info script]] load.tcl]
read_lef $settings(TECH_LEF)
read_lef $settings(SC_LEF)
foreach lef $settings(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_slow_corner
read_verilog $synth_netlist
link_design bowfin_sfa
read_constraints constraints/func.sdc

# Synthesized area, in all and by unit
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Synthesized: %d instances, standard cells %.0f um2, SRAMs %.0f um2" \
  [llength [$block getInsts]] $cell_area $sram_area]
set areas [unit_areas]
set by_kind {}
dict for {unit area} $areas {
  set kind [join [lrange [split [regsub -all {\[\d+\]} $unit {[*]}] .] 0 1] .]
  if {![dict exists $by_kind $kind]} {
    dict set by_kind $kind 0.0
  }
  dict set by_kind $kind [expr {[dict get $by_kind $kind] + $area}]
}
foreach {kind area} [lsort -stride 2 -index 1 -real -decreasing $by_kind] {
  puts [format "  %-32s %8.0f um2" $kind $area]
}

# Outline, fixed at RTL freeze: 1.4 tall to 1 wide at 52% utilization of the frozen RTL's 9,397 um2
# (7,150 um2 of cells, 2,247 um2 of SRAM), on the 2.16 um grid, which is a whole number of rows,
# sites and M4 and M5 tracks. A 2.16 um margin around the core takes the pins and the tap cells.
set grid 2.16
set margin 2.16
set core_width 114.48
set core_height 159.84
puts [format "Core %.2f x %.2f um, %.1f%% utilization by the synthesized cells and SRAMs" \
  $core_width $core_height [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# SRAM columns with designed crossings. Only M6 runs east to west over an SRAM, and in release 1.1
# the write data took 94% of it over column A, so clock nets that had to cross ran round the
# column's end. Stacked SRAMs therefore stand 5.28 um apart, where M2 and M4 cross the column, and
# the column is centred in the core with a crossing of about the same size at each end.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_width [microns [[$inst getMaster] getWidth]]
    set sram_height [microns [[$inst getMaster] getHeight]]
  }
}
set keep_out 1.0
set crossing 5.0
set sram_pitch [expr {ceil(($sram_height + $crossing) / $grid) * $grid}]
set sram_column [expr {3 * $sram_pitch + $sram_height + 2 * $keep_out}]
set column_width [expr {$sram_width + 2 * $keep_out}]
puts [format "SRAM column %.2f um at a pitch of %.2f um, %.2f um of crossing between SRAMs" \
  $sram_column $sram_pitch [expr {$sram_pitch - $sram_height}]]
set end_crossing [expr {($core_height - $sram_column) / 2.0 + $keep_out}]
puts [format "about %.2f um of crossing at each end of a column" $end_crossing]
if {$end_crossing < 4.0} {
  error "the SRAM column leaves no crossing at its ends"
}

# The AHB band along the north edge, notched round the column tops, holds the register slave at
# the density of the rest of the core
set ahb_area [area_matching $areas {^u_registers}]
set free_area [expr {$core_width * $core_height - 2 * $column_width * $sram_column}]
set band_width [expr {$core_width - 2 * $column_width}]
set north_band [expr {round($ahb_area / $cell_area * $free_area / $band_width / $grid) * $grid}]
puts [format "north band %.2f um deep over %.2f um beside the columns" $north_band $band_width]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $settings(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $settings(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Beam stripes fill the core below the north band, beam 0 at the top. Later stages place the SRAMs,
# pins and bands from these edges.
set beam_top [expr {$margin + $core_height - $north_band}]
odb::dbDoubleProperty_create $block beam_top_um $beam_top
odb::dbDoubleProperty_create $block beam_bottom_um $margin
odb::dbDoubleProperty_create $block sram_pitch_um $sram_pitch
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, beam stripes from %.2f to %.2f um" \
  $die_width $die_height $core_width $core_height $margin $beam_top]

write_db $build/2_1_floorplan.odb
