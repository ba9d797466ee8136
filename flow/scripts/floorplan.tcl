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

# A core of 1.4 to 1 at 52% utilization by the standard cells and SRAMs
set core_area [expr {($cell_area + $sram_area) / 0.52}]
set core_height [expr {sqrt($core_area * 1.4)}]
set core_width [expr {$core_area / $core_height}]

# The AHB band along the north edge holds the register slave at the same density
set ahb_area [area_matching $areas {^u_registers}]
set north_band [expr {$ahb_area / 0.52 / $core_width}]

# The core must hold a column of four SRAMs under the north band. Each SRAM (33.6 um) sits on the
# 2.16 um grid with a 1 um keep-out above and below, which takes a pitch of 36.72 um.
set sram_column [expr {4 * ceil((33.6 + 2 * 1.0) / 2.16) * 2.16}]
puts [format "Core %.1f x %.1f um from the area. SRAM column %.1f um and north band %.1f um need %.1f um" \
  $core_width $core_height $sram_column $north_band [expr {$sram_column + $north_band}]]
if {$core_height < $sram_column + $north_band} {
  set core_height [expr {$sram_column + $north_band}]
  puts [format "Core raised to %.1f um for the SRAM column" $core_height]
}

# Core edges on the rows and on the M4 and M5 track grids (2.16 um is a whole number of rows,
# sites and tracks), with a 2.16 um margin for the pins and the tap cells.
set grid 2.16
set margin 2.16
set core_width [expr {ceil($core_width / $grid) * $grid}]
set core_height [expr {ceil($core_height / $grid) * $grid}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $settings(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $settings(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Beam stripes fill the core below the north band, beam 0 at the top. Later stages place the SRAMs,
# pins and bands from these edges.
set beam_top [expr {$margin + $core_height - ceil($north_band / $grid) * $grid}]
odb::dbDoubleProperty_create $block beam_top_um $beam_top
odb::dbDoubleProperty_create $block beam_bottom_um $margin
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, beam stripes from %.2f to %.2f um" \
  $die_width $die_height $core_width $core_height $margin $beam_top]

write_db $build/2_1_floorplan.odb
