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

# both modes at both corners; mode shift makes every register a port register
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
set_mode shift

set sizes $clock_eco_sizes
set bound [expr {$clock_skew_bound - $clock_skew_margin}]

# late arrivals of every register group of a clock at the slow corner, the
# partitions' registers included: {name {earliest latest resizable}}
proc register_groups {clock} {
  global sizes clock_view_derate
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {driver arrivals} [clock_leaf_groups $clock] {
    set arrivals [lsort -real $arrivals]
    set master [[[$block findInst $driver] getMaster] getName]
    dict set groups $driver [list [lindex $arrivals 0] [lindex $arrivals end] [expr {$master in $sizes}]]
  }
  dict for {instance range} [partition_register_ranges $clock slow $clock_view_derate] {
    dict set groups $instance [concat $range 0]
  }
  return $groups
}

proc group_spread {groups} {
  set low ""
  set high ""
  dict for {name group} $groups {
    lassign $group early late
    if {$low eq "" || $early < $low} {
      set low $early
    }
    if {$high eq "" || $late > $high} {
      set high $late
    }
  }
  return [list $low $high]
}

# The window of the bound's width that holds every group that cannot be
# resized and leaves the fewest resizable ones outside.
proc target_window {groups width} {
  set fixed_low ""
  set fixed_high ""
  set starts {}
  dict for {name group} $groups {
    lassign $group early late resizable
    lappend starts $early [expr {$late - $width}]
    if {!$resizable} {
      if {$fixed_low eq "" || $early < $fixed_low} {
        set fixed_low $early
      }
      if {$fixed_high eq "" || $late > $fixed_high} {
        set fixed_high $late
      }
    }
  }
  # partitions that spread wider than the bound set the window themselves
  if {$fixed_low ne "" && $fixed_high - $fixed_low > $width} {
    set width [expr {$fixed_high - $fixed_low}]
    set starts [list $fixed_low]
  }
  set best ""
  foreach start [lsort -real -unique $starts] {
    if {$fixed_low ne "" && ($start > $fixed_low + 1e-6 || $start + $width < $fixed_high - 1e-6)} {
      continue
    }
    set outside 0
    dict for {name group} $groups {
      lassign $group early late
      if {$early < $start - 1e-6 || $late > $start + $width + 1e-6} {
        incr outside
      }
    }
    if {$best eq "" || $outside < [lindex $best 1]} {
      set best [list $start $outside]
    }
  }
  set start [lindex $best 0]
  return [list $start [expr {$start + $width}]]
}

proc resize {driver step} {
  global sizes
  set inst [[ord::get_db_block] findInst $driver]
  set index [expr {[lsearch $sizes [[$inst getMaster] getName]] + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return 0
  }
  replace_cell $driver [lindex $sizes $index]
  return 1
}

# how far the groups lie outside the window, summed
proc window_miss {groups window} {
  global clock_eco_tolerance
  lassign $window low high
  set low [expr {$low - $clock_eco_tolerance}]
  set high [expr {$high + $clock_eco_tolerance}]
  set total 0.0
  dict for {name group} $groups {
    lassign $group early late
    set total [expr {$total + max($low - $early, $late - $high, 0)}]
  }
  return $total
}

proc report_outside {clock groups window} {
  global clock_eco_tolerance
  lassign $window low high
  set low [expr {$low - $clock_eco_tolerance}]
  set high [expr {$high + $clock_eco_tolerance}]
  dict for {name group} $groups {
    lassign $group early late
    if {$early < $low || $late > $high} {
      puts [format "clock %s: %s outside, %.3f to %.3f ns" $clock $name $early $late]
    }
  }
}

# One step of size for each group outside the window, smaller for an early
# group and larger for a late one. A step is kept only where the timer, on
# the wires as extracted, finds that it takes the groups nearer the window
# in sum, since the new size also moves the groups beside it.
proc balance_round {clock window} {
  global clock_eco_tolerance
  set edits {}
  lassign $window low high
  set low [expr {$low - $clock_eco_tolerance}]
  set high [expr {$high + $clock_eco_tolerance}]
  set groups [register_groups $clock]
  report_outside $clock $groups $window
  dict for {driver group} $groups {
    lassign $group early late resizable
    if {!$resizable || $late - $early > $high - $low - 2 * $clock_eco_tolerance} {
      continue
    }
    if {$early < $low} {
      set step -1
    } elseif {$late > $high} {
      set step 1
    } else {
      continue
    }
    set master [[[[ord::get_db_block] findInst $driver] getMaster] getName]
    if {![resize $driver $step]} {
      puts "clock $clock: $driver at $master is outside the window, no size left"
      continue
    }
    set trial [register_groups $clock]
    lassign [dict get $trial $driver] new_early new_late
    if {[window_miss $trial $window] > [window_miss $groups $window] - 0.001} {
      replace_cell $driver $master
      puts [format "clock %s: %s kept at %s, resizing gave %.3f to %.3f ns" $clock $driver $master $new_early $new_late]
      continue
    }
    set new_master [[[[ord::get_db_block] findInst $driver] getMaster] getName]
    dict set edits $driver $new_master
    puts [format "clock %s: %s %s to %s, %.3f to %.3f ns now %.3f to %.3f ns" $clock $driver \
      $master $new_master $early $late $new_early $new_late]
    set groups $trial
  }
  return $edits
}

read_extraction $results/$stage.before
set before [dict create]
set windows [dict create]
foreach clock $clock_eco_clocks {
  set groups [register_groups $clock]
  if {[dict size $groups] == 0} {
    continue
  }
  lassign [group_spread $groups] low high
  dict set before $clock [list $low $high]
  dict for {name group} $groups {
    if {![lindex $group 2]} {
      puts [format "clock %s: %s fixed, %.3f to %.3f ns" $clock $name {*}[lrange $group 0 1]]
    }
  }
  puts [format "clock %s: registers %.3f to %.3f ns, skew %.3f ns, %d groups (slow, late)" \
    $clock $low $high [expr {$high - $low}] [dict size $groups]]
  if {$high - $low > $bound + $clock_eco_tolerance} {
    set window [target_window $groups $bound]
    dict set windows $clock $window
    puts [format "clock %s: window %.3f to %.3f ns" $clock {*}$window]
  }
}

# worst slack of every scene before and after; the timing ECO that follows
# repairs whatever the balance takes below zero
proc scene_figures {} {
  global modes corners scene
  set figures {}
  foreach mode $modes {
    foreach corner $corners {
      foreach side {max min} {
        dict set figures "[expr {$side eq "max" ? "setup" : "hold"}] $mode $corner" [scene_slack $scene($mode,$corner) $side]
      }
    }
  }
  return $figures
}
set slack_before [scene_figures]

set rounds {}
set left $windows
while {[dict size $left] && [llength $rounds] < $clock_eco_rounds} {
  set round [expr {[llength $rounds] + 1}]
  set_dont_use $kit(dont_use)
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
  foreach {layer adjustment} $layer_adjustment($level) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  lassign [layout_snapshot] cells_before nets_before
  set edits 0
  dict for {clock window} $left {
    incr edits [dict size [balance_round $clock $window]]
  }
  if {$edits == 0} {
    puts "$stage round $round: no size step brings a group nearer its window"
    break
  }
  remove_fillers
  global_route -start_incremental
  lappend rounds [reroute_changes $stage $round $cells_before $nets_before]

  save_stage $stage
  read_extraction $results/$stage.round
  set left [dict create]
  dict for {clock window} $windows {
    set groups [register_groups $clock]
    lassign [group_spread $groups] low high
    puts [format "%s round %d: clock %s registers %.3f to %.3f ns, skew %.3f ns" \
      $stage $round $clock $low $high [expr {$high - $low}]]
    report_outside $clock $groups $window
    if {$high - $low > $bound + $clock_eco_tolerance} {
      dict set left $clock $window
    }
  }
}
if {[llength $rounds] == 0} {
  save_stage $stage
}
set slack_after [scene_figures]

set summary [open $reports/$stage.txt w]
puts $summary [format "%-26s %14s %14s" figure before after]
dict for {clock range} $before {
  lassign [group_spread [register_groups $clock]] low high
  puts $summary [format "%-26s %14.3f %14.3f" "skew $clock" [expr {[lindex $range 1] - [lindex $range 0]}] [expr {$high - $low}]]
}
dict for {key value} $slack_before {
  puts $summary [format "%-26s %14s %14s" $key $value [dict get $slack_after $key]]
}
set round 0
foreach counts $rounds {
  incr round
  puts $summary "round $round: [lindex $counts 0] cells changed, [lindex $counts 1] nets rerouted"
}
set negative [dict filter $slack_after script {key value} {expr {$value < 0}}]
if {[llength $rounds] == 0} {
  puts $summary "result: nothing to balance"
} elseif {[dict size $left] == 0} {
  puts $summary "result: balanced in [llength $rounds] rounds"
} else {
  puts $summary "result: [join [dict keys $left] {, }] over [format %.3f $bound] ns after [llength $rounds] rounds"
}
if {[dict size $negative]} {
  puts $summary "negative slack: [join [dict keys $negative] {, }]"
}
close $summary
