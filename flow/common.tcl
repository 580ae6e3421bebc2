source $::env(KIT_DIR)/kit.tcl
source $::env(KIT_DIR)/rc.tcl

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
set_thread_count $::env(NUM_CORES)

proc load_libraries {} {
  global kit corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $kit(libs,$corner) {
      read_liberty -corner $corner $lib
    }
    foreach block $::env(BLOCKS) {
      read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
  }
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  read_lef $kit(sram_lef)
  foreach block $::env(BLOCKS) {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
}

# estimates take the kit's extracted values for every corner; signal wires
# mostly run on Metal2 and Metal3, clock trunks higher
proc set_wire_values {} {
  global kit_rc corners
  foreach corner $corners {
    foreach key [array names kit_rc $corner,*] {
      lassign $kit_rc($key) resistance capacitance
      set_layer_rc -corner $corner -layer [lindex [split $key ,] 1] \
        -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
    set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
  }
}

# An empty query in the constraints stops the flow. The timer itself only
# warns and drops the constraint.
proc read_constraints {path} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query flow_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [flow_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list read_sdc $path]} message]
  foreach query $queries {
    rename $query {}
    rename flow_$query $query
  }
  if {$failed} {
    error $message
  }
}

proc load_stage {stage} {
  global results design
  load_libraries
  read_db $results/$stage.odb
  set_wire_values
}

proc save_stage {stage} {
  global results
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v
  write_sdc $results/$stage.sdc
}

# the flow stops on an endpoint that no constraint times
proc check_constrained {stage} {
  global reports
  set report $reports/$stage.check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    error "$stage: check_setup found gaps in the constraints, see $report"
  }
}

# every macro inside the core, on the manufacturing grid, in an orientation
# that its LEF allows, and clear of every other macro
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set symmetric [expr {[$master getSymmetryX] && [$master getSymmetryY]}]
    if {$orient ni {R0 MX MY R180} || ($orient ne "R0" && !$symmetric)} {
      lappend faults "$name has orientation $orient"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  if {[llength $faults]} {
    error "$stage: illegal macro placement: [join $faults {; }]"
  }
  puts "$stage: [llength $boxes] macros placed legally"
}

# every supply pin of every instance on a supply net, and each net one grid
proc check_supplies {stage} {
  global reports
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "$stage: [llength $open] supply pins on no supply net, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/$stage.grid_$net.rpt} message]} {
      error "$stage: the $net grid is broken: $message"
    }
  }
  puts "$stage: every supply pin is on its grid"
}
