set label "session"
if {[info exists ::env(CROSSING_LABEL)]} {
  set label $::env(CROSSING_LABEL)
}

proc fail {message} {
  puts "FAIL clock crossings $::label: $message"
  exit 1
}

foreach name {CROSSING_DESIGN CROSSING_NETLISTS CROSSING_LIBS CROSSING_SPEF CROSSING_SDC CROSSING_CLOCKS CROSSING_MODE CROSSING_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(CROSSING_MODE)
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
set partitions {}
if {[info exists ::env(CROSSING_PARTITIONS)]} {
  set partitions $::env(CROSSING_PARTITIONS)
}
foreach path [concat $::env(CROSSING_NETLISTS) $::env(CROSSING_LIBS) $::env(CROSSING_SPEF) $::env(CROSSING_SDC)] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

# netlists, linked flat
foreach lib $::env(CROSSING_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CROSSING_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design $::env(CROSSING_DESIGN)} message]} {
  fail "the netlists do not link: $message"
}

proc read_parasitics {} {
  lassign $::env(CROSSING_SPEF) own partition
  if {[catch {read_spef $own} message]} {
    fail "parasitics: $message"
  }
  foreach instance $::partitions {
    if {[catch {read_spef -path $instance $partition} message]} {
      fail "parasitics of $instance: $message"
    }
  }
}
read_parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CROSSING_SDC)} message]} {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]
read_parasitics

# Every timed path between the two clocks, both ways, one line per
# endpoint: a bound set without clock latency, or a synchronous check. A
# scan data input also gives the value its scan enable holds in this mode.
set report [open $::env(CROSSING_OUT) w]
puts $report [format "%-6s %-9s %-9s %-11s %8s  %-8s %s" side from to check slack enable "startpoint -> endpoint"]
lassign $::env(CROSSING_CLOCKS) first second
set counts [dict create]
foreach side {max min} {
  foreach {from to} [list $first $second $second $first] {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set start ""
      foreach point [$end points] {
        set start [get_full_name [$point pin]]
        break
      }
      set check [expr {[$end is_path_delay] ? "bound" : ([$end is_check] ? "synchronous" : "other")}]
      set enable "-"
      set lib_pin ""
      if {[get_pins -quiet $pin] ne ""} {
        set lib_pin [get_property [get_pins $pin] lib_pin_name]
        set cell [get_cells -of_objects [get_pins $pin]]
      }
      if {$lib_pin eq "SCD"} {
        set scan_enable [get_pins -quiet [get_full_name $cell]/SCE]
        if {$scan_enable eq ""} {
          fail "$pin has no scan enable pin beside it"
        }
        set enable "SCE=[sta::pin_sim_logic_value $scan_enable]"
      }
      puts $report [format "%-6s %-9s %-9s %-11s %8.3f  %-8s %s -> %s" $side $from $to $check [expr {[$end slack] * 1e9}] $enable $start $pin]
      dict incr counts "$side $check"
      if {$enable ne "-"} {
        dict incr counts "$side $enable"
      }
    }
  }
}
close $report

# summary lines that the make target judges
foreach key [lsort [dict keys $counts]] {
  puts "count $key [dict get $counts $key]"
}
puts "PASS clock crossings $label"
