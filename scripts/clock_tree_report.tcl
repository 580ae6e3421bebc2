# Insertion delay and skew at the port registers of one level, from the
# layout after clock tree synthesis, with propagated clocks.
# Environment: CLOCK_DESIGN (a DEF, or a Verilog netlist with CLOCK_TOP),
# CLOCK_SDC, CLOCK_LEFS, CLOCK_LIBS, optional CLOCK_SPEF, CLOCK_RC (the kit's
# rc.tcl, for wires from placement), CLOCK_MAX_PORT_SKEW_NS

proc fail {message} {
  puts "FAIL clock tree: $message"
  exit 1
}

foreach name {CLOCK_DESIGN CLOCK_SDC CLOCK_LEFS CLOCK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(CLOCK_DESIGN) $::env(CLOCK_SDC) $::env(CLOCK_LIBS)] {
  if {![file exists $file]} {
    fail "$file is missing; the clock tree stage has not written it"
  }
}

# design
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
if {[file extension $::env(CLOCK_DESIGN)] eq ".v"} {
  read_verilog $::env(CLOCK_DESIGN)
  link_design $::env(CLOCK_TOP)
} else {
  read_def $::env(CLOCK_DESIGN)
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# wires
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted"
} elseif {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
  source $::env(CLOCK_RC)
  foreach key [array names kit_rc typ,*] {
    lassign $kit_rc($key) resistance capacitance
    set_layer_rc -layer [lindex [split $key ,] 1] -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  set wires "none"
}
puts "wires: $wires"

# registers at the ports, through buffers only
proc is_buffer {cell} {
  return [string match "*_buf_*" [get_property $cell ref_name]]
}

proc registers_after {net depth} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell] && $depth > 0} {
      foreach out [get_pins -of_objects $cell -filter "direction==output"] {
        set found [concat $found [registers_after [get_nets -of_objects $out] [expr {$depth - 1}]]]
      }
    } elseif {[lsearch {D SCD} [get_property $pin lib_pin_name]] >= 0
              && [llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]] > 0} {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

proc register_before {net depth} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    set cell [get_cells -of_objects $pin]
    if {[is_buffer $cell] && $depth > 0} {
      set in [get_pins -of_objects $cell -filter "direction==input"]
      return [register_before [get_nets -of_objects $in] [expr {$depth - 1}]]
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]] > 0} {
      return [list [get_full_name $cell]]
    }
  }
  return {}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set port_registers {}
foreach port [all_inputs] {
  if {[lsearch $clock_ports [get_name $port]] >= 0} {
    continue
  }
  set port_registers [concat $port_registers [registers_after [get_nets -quiet [get_name $port]] 6]]
}
foreach port [all_outputs] {
  set port_registers [concat $port_registers [register_before [get_nets -quiet [get_name $port]] 6]]
}
set port_registers [lsort -unique $port_registers]
puts "registers at the ports: [llength $port_registers]"

proc stats {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $sorted]}]]
}

set failures 0
set max_port_skew ""
if {[info exists ::env(CLOCK_MAX_PORT_SKEW_NS)] && $::env(CLOCK_MAX_PORT_SKEW_NS) ne ""} {
  set max_port_skew $::env(CLOCK_MAX_PORT_SKEW_NS)
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    continue
  }

  # a sink whose net is driven by a port or a clock gate has no tree above it
  set unbuffered 0
  foreach pin $sinks {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      incr unbuffered
    } elseif {[string match "*gcp*" [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]]} {
      incr unbuffered
    }
  }
  if {$unbuffered > 10} {
    puts "clock $name: $unbuffered of [llength $sinks] register clock pins hang on a port or clock gate net"
    puts "FAIL clock tree: no clock tree on $name"
    incr failures
    continue
  }

  set arrivals {}
  set port_arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend arrivals $arrival
    if {[lsearch -sorted $port_registers [get_full_name [get_cells -of_objects $pin]]] >= 0} {
      lappend port_arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL clock tree: no arrival at the registers of $name"
    incr failures
    continue
  }
  lassign [stats $arrivals] low high mean
  puts [format "clock %-10s insertion delay %6.3f to %6.3f ns, mean %6.3f ns, skew %6.3f ns, %d sinks" \
          $name $low $high $mean [expr {$high - $low}] [llength $arrivals]]
  if {[llength $port_arrivals] > 0} {
    lassign [stats $port_arrivals] low high mean
    set skew [expr {$high - $low}]
    puts [format "clock %-10s port registers  %6.3f to %6.3f ns, mean %6.3f ns, skew %6.3f ns, %d registers" \
            $name $low $high $mean $skew [llength $port_arrivals]]
    if {$max_port_skew ne "" && $skew > $max_port_skew} {
      puts "FAIL clock tree: skew at the port registers of $name is $skew ns, over $max_port_skew ns"
      incr failures
    }
  }
}

if {$failures > 0} {
  exit 1
}
puts "PASS clock tree: insertion delay and port register skew reported"
