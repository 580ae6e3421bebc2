set label "session"
if {[info exists ::env(CLOCK_LABEL)]} {
  set label $::env(CLOCK_LABEL)
}
set failures {}

proc fail {message} {
  puts "FAIL clock tree $::label: $message"
  exit 1
}

proc miss {message} {
  lappend ::failures $message
  puts "over: $message"
}

foreach name {CLOCK_DESIGN CLOCK_NETLISTS CLOCK_LIBS CLOCK_SPEF CLOCK_SDC CLOCK_CLOCKS CLOCK_PORT_SKEW} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set partitions {}
if {[info exists ::env(CLOCK_PARTITIONS)]} {
  set partitions $::env(CLOCK_PARTITIONS)
}
set inputs [concat $::env(CLOCK_NETLISTS) $::env(CLOCK_LIBS) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]
if {[llength $partitions]} {
  foreach name {CLOCK_PARTITION_SPEF CLOCK_BALANCE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "$name is not set, and the level has partitions"
    }
  }
  lappend inputs $::env(CLOCK_PARTITION_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

# netlists, linked flat
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
if {[catch {link_design $::env(CLOCK_DESIGN)} message]} {
  fail "the netlists do not link: $message"
}
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no partition instance $instance"
  }
}

proc read_parasitics {} {
  if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    fail "parasitics: $message"
  }
  foreach instance $::partitions {
    if {[catch {read_spef -path $instance $::env(CLOCK_PARTITION_SPEF)} message]} {
      fail "parasitics of $instance: $message"
    }
  }
}
read_parasitics

# Port delays take the mean clock arrival from the extracted tree. The timer
# misses the port drivers set after the parasitics until they are read again.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  fail "constraints: $message"
}
set_propagated_clock [all_clocks]
read_parasitics

# every loaded net annotated
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unreadable parasitic annotation report"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers} $name]} {
    continue
  }
  if {![string match " *" $line]} {
    fail "unparsed line of the annotation report: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] || $partial} {
  fail "[llength $unannotated] loaded nets without parasitics, such as [lrange $unannotated 0 4]; $partial partly annotated"
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc spread {arrivals} {
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

# A macro clocked on two clocks is listed under both, so each clock keeps
# only the pins that it reaches.
proc clock_sinks {clock} {
  set name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$name in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# insertion delay of every clock at its registers and macros
set clock_pins [dict create]
foreach name $::env(CLOCK_CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "clock $name is missing from the constraints"
  }
  set pins [clock_sinks $clock]
  if {[llength $pins] == 0} {
    fail "clock $name reaches no register"
  }
  set arrivals [lmap pin $pins {arrival $pin}]
  lassign [spread $arrivals] low mean high
  puts [format "%s insertion delay %.3f to %.3f ns, mean %.3f ns, %d registers" $name $low $high $mean [llength $pins]]
  foreach pin $pins {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
}

# Port registers are those that a port's hold or removal check reaches. A port
# without one (asynchronous, held by case analysis, or bounded without clock
# latency) sets no skew budget. Each register counts under its own clock,
# since in mode shift every port refers to the tester's core_clk edge.
set port_registers [dict create]
proc add_port_register {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fail "port register pin [get_full_name $pin] has clocks {$clocks}, not one"
  }
  dict set ::port_registers [lindex $clocks 0] [get_full_name $pin] $pin
}
foreach port [all_inputs] {
  set paths [find_timing_paths -from $port -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin eq "" || [get_property $path startpoint_clock] eq ""} {
      continue
    }
    add_port_register $pin
  }
}
foreach port [all_outputs] {
  set paths [find_timing_paths -to $port -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    if {[get_property $path endpoint_clock] eq "" || [get_ports -quiet [get_full_name $start]] ne ""} {
      continue
    }
    set instance [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $clock_pins $instance]} {
      fail "port [get_full_name $port] starts at $instance, which is no register of a listed clock"
    }
    add_port_register [dict get $clock_pins $instance]
  }
}

set port_skew_bounds $::env(CLOCK_PORT_SKEW)
foreach name [dict keys $port_registers] {
  if {![dict exists $port_skew_bounds $name]} {
    fail "port registers on $name have no skew bound"
  }
}
dict for {name bound} $port_skew_bounds {
  if {![dict exists $port_registers $name]} {
    fail "no port register on $name"
  }
  set pins [dict values [dict get $port_registers $name]]
  lassign [spread [lmap pin $pins {arrival $pin}]] low mean high
  set skew [expr {$high - $low}]
  puts [format "%s port registers %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, bound %.3f ns, %d registers" \
    $name $low $high $mean $skew $bound [llength $pins]]
  if {$skew > $bound} {
    miss [format "port register skew on %s %.3f ns, over %.3f ns" $name $skew $bound]
  }
}

# each partition's registers against the level's own, on one clock
if {[llength $partitions]} {
  lassign $::env(CLOCK_BALANCE) name bound
  set own {}
  set inside [dict create]
  foreach pin [clock_sinks [get_clocks $name]] {
    set pin_name [get_full_name $pin]
    set owner ""
    foreach instance $partitions {
      if {[string first $instance/ $pin_name] == 0} {
        set owner $instance
      }
    }
    if {$owner eq ""} {
      lappend own [arrival $pin]
    } else {
      dict lappend inside $owner [arrival $pin]
    }
  }
  if {[llength $own] == 0} {
    fail "the level has no $name register of its own"
  }
  lassign [spread $own] low own_mean high
  puts [format "%s own registers %.3f to %.3f ns, mean %.3f ns, %d registers" $name $low $high $own_mean [llength $own]]
  foreach instance $partitions {
    if {![dict exists $inside $instance]} {
      fail "no $name register in $instance"
    }
    set arrivals [dict get $inside $instance]
    lassign [spread $arrivals] low mean high
    set offset [expr {$mean - $own_mean}]
    puts [format "%s %s registers %.3f to %.3f ns, mean %.3f ns, %+.3f ns from the level's own, bound %.3f ns, %d registers" \
      $instance $name $low $high $mean $offset $bound [llength $arrivals]]
    if {abs($offset) > $bound} {
      miss [format "%s %s mean insertion delay %+.3f ns from the level's own, over %.3f ns" $instance $name $offset $bound]
    }
  }
}

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "PASS clock tree $label"
