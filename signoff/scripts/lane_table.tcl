# Per-lane data-to-clock window at the pins, at SS and FF, written as the hand-off table
# Run: ODB=... PARASITICS=file.spef TABLE=views/lane_timing.csv openroad -no_init -no_splash -exit signoff/scripts/lane_table.tcl

set window_limit 35.0
set corners {SS FF}

# One corner: the rows of that corner into ROWS
if {[info exists ::env(LANE_CORNER)]} {
  source [file join [file dirname [info script]] corner.tcl]
  set corner $::env(LANE_CORNER)

  # Driver pins of the core_clk tree from a net back to the clock port, root first
  proc tree_path {net} {
    set path {}
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set path [linsert $path 0 $driver]
      set clock_inputs {}
      foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        if {"core_clk" in [lmap clock [get_property $input clocks] {get_name $clock}]} {
          lappend clock_inputs $input
        }
      }
      if {[llength $clock_inputs] != 1} {
        error "no single clock input ahead of [get_full_name $driver]"
      }
      set net [get_nets -of_objects $clock_inputs]
    }
    return $path
  }

  proc common_pin {path other} {
    set common ""
    foreach pin $path other_pin $other {
      if {$pin eq "" || $other_pin eq "" || [get_full_name $pin] ne [get_full_name $other_pin]} {
        break
      }
      set common $pin
    }
    if {$common eq ""} {
      error "no common clock path"
    }
    return $common
  }

  if {[catch {load_corner $corner} message]} {
    puts "lane_table: $message"
    exit 1
  }

  # Data edges count from the lane's forwarded clock edge at its pin, with the constraints' derates.
  # Late data is taken against the early clock and early data against the late clock, and the
  # clock path that both share down to their branch point is credited back, as its variation
  # moves data and clock together.
  set rows {}
  set root_arrival [get_property [clock_root_pin] arrival_max_rise]
  for {set lane 0} {$lane < 8} {incr lane} {
    set clock_pin [sta::find_pin [format {fwd_clk[%d]} $lane]]
    set clock_late [get_property $clock_pin arrival_max_rise]
    set clock_early [get_property $clock_pin arrival_min_rise]
    set port_net [[[ord::get_db_block] findBTerm [format {fwd_clk[%d]} $lane]] getNet]
    set clock_tree_path [tree_path [get_nets [$port_net getName]]]

    set names [list [format {lane_valid[%d]} $lane] [format {lane_sfm[%d]} $lane]]
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend names [format {lane_data[%d]} [expr {32 * $lane + $bit}]]
    }
    set earliest {}
    set latest {}
    foreach name $names {
      set pin [sta::find_pin $name]
      set registers [get_fanin -to $pin -startpoints_only -only_cells -flat]
      if {[llength $registers] != 1} {
        puts "lane_table: $name has [llength $registers] launching registers"
        exit 1
      }
      set register_clock [get_pins -of_objects $registers -filter "direction == input && name == CLK"]
      set common [common_pin $clock_tree_path [tree_path [get_nets -of_objects $register_clock]]]
      set credit [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]

      set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      lappend latest [list [expr {$late - $clock_early - $credit}] $name]
      lappend earliest [list [expr {$early - $clock_late + $credit}] $name]
    }
    set latest [lindex [lsort -real -index 0 -decreasing $latest] 0]
    set earliest [lindex [lsort -real -index 0 $earliest] 0]
    foreach value [list $clock_late $clock_early [lindex $latest 0] [lindex $earliest 0]] {
      if {abs($value) > 1e5} {
        puts "lane_table: no arrival at lane $lane ($value)"
        exit 1
      }
    }
    lappend rows [list $lane $corner [format %.1f [expr {$clock_late - $root_arrival}]] [format %.1f [lindex $earliest 0]] \
      [lindex $earliest 1] [format %.1f [lindex $latest 0]] [lindex $latest 1]]
  }

  set file [open $::env(ROWS) w]
  foreach row $rows {
    puts $file $row
  }
  close $file
  exit 0
}

# Both corners. Each is timed in a session of its own, started from here, because a generated
# clock's latency mixes the corners when both are loaded.
set script [file normalize [info script]]
set table $::env(TABLE)
set work [expr {[info exists ::env(OWN_BUILD)] ? $::env(OWN_BUILD) : "build/own"}]
file mkdir $work
set rows {}
foreach corner $corners {
  set rows_file [file join $work lane_rows_$corner]
  file delete $rows_file
  set ::env(LANE_CORNER) $corner
  set ::env(ROWS) $rows_file
  if {[catch {exec openroad -no_init -no_splash -exit -threads 4 $script >@ stdout 2>@ stderr} message]} {
    puts "lane_table: the $corner session failed: $message"
    exit 1
  }
  unset ::env(LANE_CORNER)
  set file [open $rows_file]
  foreach line [split [string trim [read $file]] "\n"] {
    lappend rows $line
  }
  close $file
  file delete $rows_file
}
if {[llength $rows] != 8 * [llength $corners]} {
  puts "lane_table: [llength $rows] rows for [llength $corners] corners"
  exit 1
}

# Table and verdict
set outside 0
set lines {}
set parasitics [expr {$::env(PARASITICS) eq "placement" ? "placement estimates, not for hand-off" : "extracted parasitics"}]
lappend lines "# Generated by 'make own-lane-table' (signoff/scripts/lane_table.tcl) from $::env(ODB) with $parasitics; do not edit"
lappend lines "lane,corner,fwd_clk_insertion_ps,earliest_ps,earliest_pin,latest_ps,latest_pin,within_35ps"
puts [format "%-5s %-6s %10s %9s %9s  %s" lane corner fwd_clk earliest latest within]
foreach row $rows {
  lassign $row lane corner clock earliest earliest_pin latest latest_pin
  set within [expr {abs($earliest) <= $window_limit && abs($latest) <= $window_limit ? "yes" : "no"}]
  if {$within eq "no"} {
    incr outside
  }
  lappend lines [join [list $lane $corner $clock $earliest $earliest_pin $latest $latest_pin $within] ,]
  puts [format "%-5s %-6s %10s %+9.1f %+9.1f  %s" $lane $corner $clock $earliest $latest $within]
}
file mkdir [file dirname $table]
set file [open $table w]
puts $file [join $lines "\n"]
close $file
puts "lane_table: wrote $table"

if {$outside > 0} {
  puts "lane_table: FAIL, $outside lane and corner pairs outside +-[format %.0f $window_limit] ps"
  exit 1
}
puts "lane_table: PASS, every lane within +-[format %.0f $window_limit] ps at [join $corners { and }]"
