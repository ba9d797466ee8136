# An ECO after routing: hold repair on the new nets from extracted parasitics, in shift mode, which
# also holds every functional register path; then fill and the final database

source flow/scripts/load.tcl
source eco/scripts/legalize.tcl
set eco_build $::env(ECO_BUILD)
set prefix $::env(ECO_NAME)
set reports $eco_build/reports
set final $eco_build/final
file mkdir $reports $final

# Extraction and one-corner timing in sessions of their own, as the flow's hold repair does them
proc extract {database spef} {
  set ::env(ODB) $database
  set ::env(SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) signoff/scripts/extract.tcl \
    >@ stdout 2>@ stderr
}

proc mode_slacks {database spef constraints} {
  set ::env(ODB) $database
  set ::env(PARASITICS) $spef
  set ::env(SDC) $constraints
  set slacks {}
  foreach corner {SS FF} {
    set commands [string map [list CORNER $corner] {
      if {[catch {
        source signoff/scripts/corner.tcl
        load_corner CORNER
        report_worst_slack -max -digits 2
        report_worst_slack -min -digits 2
        puts "endpoints failing [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]"
      } message]} {
        puts "ERROR: $message"
        exit 1
      }
      exit
    }]
    set output [exec openroad -no_init -no_splash -threads $::env(NUM_CORES) << $commands 2>@1]
    if {![regexp {worst slack max (\S+)} $output -> setup]
        || ![regexp {worst slack min (\S+)} $output -> hold]
        || ![regexp {endpoints failing (\d+) (\d+)} $output -> setup_failing hold_failing]} {
      error "no slacks at $corner from $database with $constraints:\n$output"
    }
    dict set slacks $corner [list $setup $hold $setup_failing $hold_failing]
  }
  unset ::env(SDC)
  return $slacks
}

proc report_slacks {title functional shift} {
  puts "eco_finish: $title, worst slack in ps from extracted parasitics"
  foreach mode {func shift} slacks [list $functional $shift] {
    foreach corner {SS FF} {
      lassign [dict get $slacks $corner] setup hold setup_failing hold_failing
      puts [format "  %-5s %s  setup %8.2f (%d failing)  hold %7.2f (%d failing)" $mode $corner \
        $setup $setup_failing $hold $hold_failing]
    }
  }
}

set routed $eco_build/eco_routed.odb
set routed_spef $eco_build/eco_routed.spef
extract $routed $routed_spef
set before_functional [mode_slacks $routed $routed_spef constraints/func.sdc]
set before_shift [mode_slacks $routed $routed_spef constraints/shift.sdc]
report_slacks "after routing" $before_functional $before_shift

# The flow's Liberty copies without the enable condition on the clock gates' falling arc (the flow's
# hold_eco.tcl says why)
foreach key {SLOW_LIB_FILES FAST_LIB_FILES} {
  set files {}
  foreach file $settings($key) {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file $build/liberty/[file tail $file]
      if {![file exists $file]} {
        error "no Liberty copy $file from the flow's hold repair"
      }
    }
    lappend files $file
  }
  set settings($key) $files
}
read_corners
read_db $routed
set ::clock_tree_built 1
set block [ord::get_db_block]
read_spef -corner slow $routed_spef
read_spef -corner fast $routed_spef
read_sdc constraints/shift.sdc
set_wire_parasitics
set_flow_dont_use
free_hold_buffers
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_ports {lane_data[*] lane_valid[*] lane_sfm[*]}]

# Release cells and nets stay as they are. Only the ECO's own nets take hold buffers.
set release {}
set channel [open $reports/eco_release_cells.txt]
while {[gets $channel name] >= 0} {
  dict set release $name 1
}
close $channel
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![string match ${prefix}_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set hold_margin 2
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# The repair cannot buffer a release net. An endpoint left below the margin, such as a scan input
# whose release driver lost load to the old cone, gets a delay cell right in front of its pin.
set delay_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set delayed 0
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set iterm [sta::sta_to_db_pin [$path_end pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "hold miss at [get_full_name [$path_end pin]], which no delay cell can take"
  }
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $delay_cell ${prefix}_hold_$delayed]
  set delayed_net [odb::dbNet_create $block ${prefix}_hold_net_$delayed]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed_net
  $iterm connect $delayed_net
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
  puts "eco_finish: delay cell at [get_full_name [$path_end pin]], hold slack [sta::format_time [$path_end slack] 2] ps before"
  incr delayed
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}
legalize $existing
check_placement -verbose

set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_hold_congestion.rpt
if {[llength $added] > 0} {
  detailed_route -output_drc $reports/eco_hold_drc.rpt -verbose 1
} else {
  file copy -force $reports/eco_route_drc.rpt $reports/eco_hold_drc.rpt
}
check_antennas -report_file $reports/eco_hold_antennas.rpt
puts "eco_finish: [llength $added] hold buffers, [llength $touched] nets routed again"

# Fill and the final database
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $final/bowfin_sfa.odb
write_def $final/bowfin_sfa.def
write_verilog $final/bowfin_sfa.v

set final_spef $final/bowfin_sfa.spef
extract $final/bowfin_sfa.odb $final_spef
set after_functional [mode_slacks $final/bowfin_sfa.odb $final_spef constraints/func.sdc]
set after_shift [mode_slacks $final/bowfin_sfa.odb $final_spef constraints/shift.sdc]
report_slacks "final" $after_functional $after_shift

set channel [open $reports/eco_hold_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations > 0} {
  error "$violations routing violations after the hold repair"
}
foreach mode {func shift} slacks [list $after_functional $after_shift] {
  foreach corner {SS FF} {
    lassign [dict get $slacks $corner] setup hold
    if {$setup < 0 || $hold < 0} {
      error "$mode at $corner misses: setup $setup ps, hold $hold ps"
    }
  }
}
