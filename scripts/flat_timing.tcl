proc fail {message} {
  puts "FAIL flat timing $::env(FLAT_MODE) $::env(FLAT_CORNER): $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set instances $::env(FLAT_INSTANCES)
set out $::env(FLAT_OUT)

foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)] {
  need_file $path
}

# both netlists, linked flat
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design $::env(FLAT_TOP)]} {
  fail "the netlists do not link"
}
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in the top netlist"
  }
}

# parasitics of each level
proc read_parasitics {} {
  global instances
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    fail "top parasitics: $message"
  }
  foreach instance $instances {
    if {[catch {read_spef -path $instance $::env(FLAT_LANE_SPEF)} message]} {
      fail "parasitics of $instance: $message"
    }
  }
}
read_parasitics

# The mode's constraints take the mean clock arrival from the extracted tree.
# The timer misses a port load set after the parasitics until they are read
# again, so they are read once more below.
# FLAT_IDEAL=1 keeps the clocks ideal, for layouts without a tree
if {![info exists ::env(FLAT_IDEAL)] || $::env(FLAT_IDEAL) ne "1"} {
  set ::clock_tree_built 1
}
# The sign-off times the top with its partitions as blocks, whose registers
# it leaves out of the mean clock arrival that the port budgets count from. A
# lane clock then has no register at the top, and its ports count from the
# clock at the port. The flat session takes the same reference: the arrival
# procedures that the constraints source see the top's own registers alone.
proc own_pin {pin} {
  expr {[lindex [split [sta::get_full_name $pin] /] 0] ni $::instances}
}
rename ::source ::flat_source_file
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source_file {*}$args]]
  # {corner {pin latency}} where the timer lacks OpenSTA's inner commands
  if {[info commands ::clock_arrival::sinks] ne "" && [info commands ::clock_arrival::sinks_all] eq ""} {
    rename ::clock_arrival::sinks ::clock_arrival::sinks_all
    proc ::clock_arrival::sinks {clock} {
      set own {}
      dict for {corner pins} [::clock_arrival::sinks_all $clock] {
        dict for {pin time} $pins {
          if {[own_pin $pin]} {
            dict set own $corner $pin $time
          }
        }
      }
      return $own
    }
  }
  # {clock {pin {corner latency}}} otherwise
  if {[info commands ::clock_arrival::latencies] ne "" && [info commands ::clock_arrival::latencies_all] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_all
    proc ::clock_arrival::latencies {{skip {}}} {
      set own {}
      dict for {clock pins} [::clock_arrival::latencies_all $skip] {
        dict for {pin corners} $pins {
          if {[own_pin $pin]} {
            dict set own $clock $pin $corners
          }
        }
      }
      return $own
    }
  }
  return $result
}
set failed [catch {read_sdc $::env(FLAT_SDC)} message]
rename ::source {}
rename ::flat_source_file ::source
if {$failed} {
  fail "constraints: $message"
}
read_parasitics

# The partition's own crossings are constrained in its own file, whose
# exceptions are applied here to each instance with its clock renamed. Clocks,
# port delays and drivers of that file belong to the partition alone and are
# left out, and so is every exception from or to its ports, because the top's
# file bounds those paths at its own ports. The clock arrival procedures, read
# with the top's file, are not read again.
proc partition_exceptions {sdc instance clock_map} {
  set skipped {source at_mean_arrival create_clock set_clock_uncertainty set_propagated_clock
    set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay}
  set wrapped [concat $skipped {get_pins get_cells get_clocks get_ports all_registers set_max_delay set_false_path}]
  foreach command $wrapped {
    rename ::$command ::flat_$command
  }
  foreach command $skipped {
    proc ::$command {args} {}
  }
  set ::flat_scope $instance
  set ::flat_clock_map $clock_map
  set ::flat_applied 0
  foreach query {get_pins get_cells} {
    proc ::$query {args} [string map [list QUERY $query] {
      # pins of objects found already, such as a clock's registers, need no scope
      if {"-of_objects" in $args} {
        return [::flat_QUERY {*}$args]
      }
      set patterns [lmap pattern [lindex $args end] {string cat $::flat_scope/ $pattern}]
      set found [::flat_QUERY -quiet {*}[lrange $args 0 end-1] $patterns]
      if {[llength $found] == 0} {
        error "QUERY $patterns matches nothing"
      }
      return $found
    }]
  }
  proc ::get_clocks {args} {
    ::flat_get_clocks {*}[lrange $args 0 end-1] [string map $::flat_clock_map [lindex $args end]]
  }
  proc ::get_ports {args} {
    return {}
  }
  proc ::all_registers {args} {
    set at [lsearch -exact $args -clock]
    if {$at >= 0} {
      lset args $at+1 [string map $::flat_clock_map [lindex $args $at+1]]
    }
    return [::flat_all_registers {*}$args]
  }
  # The timer reads each caller's command as a list to find the file's
  # line, so the wrappers call it without expansion in their text.
  foreach command {set_max_delay set_false_path} {
    proc ::$command {args} [string map [list COMMAND $command] {
      foreach option {-from -to -through} {
        set at [lsearch -exact $args $option]
        if {$at >= 0 && [llength [lindex $args $at+1]] == 0} {
          return
        }
      }
      set call [linsert $args 0 ::flat_COMMAND]
      eval $call
      incr ::flat_applied
    }]
  }
  set failed [catch {uplevel #0 [list ::flat_source $sdc]} message]
  foreach command $wrapped {
    rename ::$command {}
    rename ::flat_$command ::$command
  }
  if {$failed} {
    fail "partition constraints on $instance: $message"
  }
  return $::flat_applied
}

if {[info exists ::env(FLAT_LANE_SDC)] && $::env(FLAT_LANE_SDC) ne ""} {
  need_file $::env(FLAT_LANE_SDC)
  foreach instance $instances {
    if {![regexp {(\d+)$} $instance -> index]} {
      fail "no lane number in the instance name $instance"
    }
    set count [partition_exceptions $::env(FLAT_LANE_SDC) $instance [list lane_clk lane${index}_clk]]
    puts "$instance: $count exceptions of the partition"
  }
}

# every loaded net annotated; an SRAM output that drives nothing has no
# wire to extract
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unreadable parasitic annotation report"
}
set unannotated {}
set dangling 0
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    set port [get_ports -quiet [string trim $line]]
    if {$port eq ""} {
      fail "unparsed line of the annotation report: $line"
    }
    lappend unannotated [string trim $line]
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr dangling
  } else {
    lappend unannotated [string trim $line]
  }
}
puts "parasitics: [llength $unannotated] loaded nets unannotated, $partial partly, $dangling drivers of no load left out"
if {[info exists ::env(FLAT_IDEAL)] && $::env(FLAT_IDEAL) eq "1"} {
  # Placement estimates leave out the clock nets, whose trees are not built,
  # and nets that no placed wire joins. A study with ideal clocks lists them.
  set listing [open $out.unannotated.txt w]
  puts $listing [join $unannotated \n]
  close $listing
  puts "ideal clocks: [llength $unannotated] loaded nets without parasitics, listed in $out.unannotated.txt"
} elseif {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] loaded nets without parasitics, such as [lrange $unannotated 0 4]; $partial partly annotated"
}

# worst paths across the partition boundary
set boundary [get_pins -quiet [lmap instance $instances {string cat $instance /*}]]
if {[llength $boundary] == 0} {
  fail "no pins on the partition boundary"
}
file mkdir [file dirname $out]
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 3
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -digits 3 -fields {slew cap fanout net} > $out.$check.boundary.txt
  report_checks -path_delay $delay -group_path_count 20 -digits 3 -fields {slew cap fanout net} > $out.$check.paths.txt
  set worst_path ""
  foreach path [find_timing_paths -path_delay $delay -through $boundary] {
    if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
      set worst_path $path
    }
  }
  if {$worst_path ne ""} {
    puts [format "%s %s %s across the boundary: %.3f ns, %s to %s" $mode $corner $check \
      [get_property $worst_path slack] [get_full_name [get_property $worst_path startpoint]] \
      [get_full_name [get_property $worst_path endpoint]]]
  }
}

# further reports of a study, before the verdict
if {[info exists ::env(FLAT_REPORTS)] && $::env(FLAT_REPORTS) ne ""} {
  need_file $::env(FLAT_REPORTS)
  source $::env(FLAT_REPORTS)
}

# setup and hold, the verdict
set negative {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  puts [format "%s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $check [expr {min($worst, 0.0)}] $total]
  puts [format "%s %s %s: worst slack %.3f ns" $mode $corner $check $worst]
  if {$worst < 0} {
    lappend negative [format "%s %.3f ns" $check $worst]
  }
}
if {[llength $negative]} {
  fail "negative slack: [join $negative {, }]"
}
puts "PASS flat timing $mode $corner"
