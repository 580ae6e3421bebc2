source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/extract.tcl
set level $::env(LEVEL)
set from $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
set sdc_stem $::env(ECO_SDC_STEM)
set modes {func shift}

load_stage $from
set ::clock_tree_built 1

# both modes at once, each at every corner
foreach mode $modes {
  set_mode $mode
  read_constraints $sdc_stem.$mode.sdc
}
set block_libs {}
foreach block $::env(BLOCKS) {
  lappend block_libs $::env(BLOCK_VIEWS)/${block}_CORNER.lib
}
foreach corner $corners {
  set scene(func,$corner) $corner
  set scene(shift,$corner) shift_$corner
  set libs [concat $kit(libs,$corner) [string map [list CORNER $corner] $block_libs]]
  define_scene shift_$corner -mode shift -liberty $libs
}
set_mode func

proc layout_counts {} {
  global kit
  set block [ord::get_db_block]
  set cells 0
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit(fill_cells)} {
      incr fillers
    } else {
      incr cells
    }
  }
  set wires 0
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wires
      set length [expr {$length + [$wire getLength]}]
    }
  }
  return [list cells $cells fillers $fillers wires $wires \
    wire_length_um [format %.1f [ord::dbu_to_microns $length]]]
}

# figures of every scene, the electrical limits and the layout
proc eco_figures {} {
  global modes corners scene
  set figures {}
  foreach mode $modes {
    foreach corner $corners {
      dict set figures "setup $mode $corner" [scene_slack $scene($mode,$corner) max]
      dict set figures "hold $mode $corner" [scene_slack $scene($mode,$corner) min]
    }
  }
  dict set figures "setup violations" [sta::endpoint_violation_count max]
  dict set figures "hold violations" [sta::endpoint_violation_count min]
  dict set figures "slew violations" [sta::max_slew_violation_count]
  dict set figures "capacitance violations" [sta::max_capacitance_violation_count]
  dict set figures "fanout violations" [sta::max_fanout_violation_count]
  return [dict merge $figures [layout_counts]]
}

proc report_scenes {name} {
  global reports scene modes corners
  foreach mode $modes {
    foreach corner $corners {
      report_checks -scenes $scene($mode,$corner) -path_delay min_max -group_path_count 3 \
        -format end -digits 3 > $reports/$name.${mode}_$corner.txt
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.txt
}

read_extraction $results/$stage.before
set before [eco_figures]
report_scenes $stage.before

# Hold is repaired only at ends that miss it, to a small margin, since
# sign-off's extraction reads a little worse than the flow's. The flow's own
# hold margin would pad every end that the routed layout left under it.
set eco_hold_margin 0.03
set max_rounds 3

proc repair_round {stage round} {
  global kit level reports signal_layers clock_layers layer_adjustment eco_hold_margin
  set_dont_use $kit(dont_use)
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
  foreach {layer adjustment} $layer_adjustment($level) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  lassign [layout_snapshot] cells_before nets_before

  remove_fillers
  global_route -start_incremental

  # The reset trees keep their sizes, as in the routing stage, so that the
  # recovery checks keep what placement gave them.
  set reset_tree [get_cells [reset_buffers]]
  set_dont_touch $reset_tree
  repair_design
  unset_dont_touch $reset_tree

  # sizing first, then buffers on the ends that sizing left
  if {[sta::endpoint_violation_count max] > 0} {
    repair_timing -setup -setup_margin 0 -sequence size -skip_size_down
  }
  if {[sta::endpoint_violation_count max] > 0} {
    repair_timing -setup -setup_margin 0 -sequence {size buffer} -skip_size_down
  }
  if {[sta::endpoint_violation_count min] > 0} {
    unset_dont_use $kit(hold_cells)
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    set_dont_use $kit(hold_cells)
  }

  return [reroute_changes $stage $round $cells_before $nets_before]
}

proc violation_count {figures} {
  set count 0
  foreach key {setup hold slew capacitance fanout} {
    incr count [dict get $figures "$key violations"]
  }
  return $count
}

set figures $before
set rounds {}
while {[violation_count $figures] > 0 && [llength $rounds] < $max_rounds} {
  set round [expr {[llength $rounds] + 1}]
  puts "eco round $round: [violation_count $figures] violations"
  lappend rounds [repair_round $stage $round]

  # the database and DEF first, as in the final stage
  save_stage $stage
  read_extraction $results/$stage.round
  set figures [eco_figures]
}
if {[llength $rounds] == 0} {
  puts "eco: nothing to repair in [llength $modes] modes at [llength $corners] corners"
  save_stage $stage
}
report_scenes $stage.after

set summary [open $reports/$stage.txt w]
puts $summary [format "%-26s %14s %14s" figure before after]
dict for {key value} $before {
  puts $summary [format "%-26s %14s %14s" $key $value [dict get $figures $key]]
}
set round 0
foreach counts $rounds {
  incr round
  puts $summary "round $round: [lindex $counts 0] cells changed, [lindex $counts 1] nets rerouted"
}
set left [violation_count $figures]
if {[llength $rounds] == 0} {
  puts $summary "result: nothing to repair"
} elseif {$left == 0} {
  puts $summary "result: repaired in [llength $rounds] rounds"
} else {
  puts $summary "result: $left violations left after [llength $rounds] rounds"
  puts "eco: $left violations left after [llength $rounds] rounds"
}
close $summary
