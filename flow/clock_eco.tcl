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
      if {$step > 0} {
        puts "clock $clock: $driver at $master is outside the window, no size left"
        continue
      }
      delay_leaf $clock $driver $groups $window edits
      set groups [register_groups $clock]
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

  # Leaves under one parent that all lie late (or early) move their
  # siblings when resized alone, so their parent takes the step instead.
  set parents [dict create]
  dict for {driver group} $groups {
    lassign $group early late resizable
    if {!$resizable || [dict exists $edits $driver]} {
      continue
    }
    set step [expr {$late > $high ? 1 : ($early < $low ? -1 : 0)}]
    set parent [clock_parent $driver]
    if {$step == 0 || $parent eq ""} {
      continue
    }
    dict lappend parents $parent $step
  }
  dict for {parent steps} $parents {
    if {[llength [lsort -unique $steps]] != 1} {
      continue
    }
    set step [lindex $steps 0]
    set master [[[[ord::get_db_block] findInst $parent] getMaster] getName]
    if {![resize $parent $step]} {
      continue
    }
    set trial [register_groups $clock]
    if {[window_miss $trial $window] > [window_miss $groups $window] - 0.001} {
      replace_cell $parent $master
      puts [format "clock %s: parent %s kept at %s" $clock $parent $master]
      continue
    }
    set new_master [[[[ord::get_db_block] findInst $parent] getMaster] getName]
    dict set edits $parent $new_master
    puts [format "clock %s: parent %s %s to %s for %d leaves" $clock $parent $master $new_master [llength $steps]]
    set groups $trial
  }
  return $edits
}

# An early leaf at the smallest size gets a buffer ahead of its input. A
# buffer stage adds about 0.1 ns, more than the window is wide, so each
# buffer size is tried with the leaf at its own size and larger, and the
# pair that takes the groups nearest the window in sum is kept, if it gains.
proc delay_leaf {clock driver groups window edits_name} {
  global clock_delay_buffers sizes
  upvar $edits_name edits
  lassign [dict get $groups $driver] early late
  set leaf [[ord::get_db_block] findInst $driver]
  set leaf_size [[$leaf getMaster] getName]
  # of pairs that come as near, the one that delays least, so that an SRAM's
  # clock pin stays as early as the window lets it
  set best [list [window_miss $groups $window] "" $leaf_size $late]
  foreach buffer_cell $clock_delay_buffers {
    set added [insert_pin_buffer $driver A $clock $buffer_cell]
    foreach size [lrange $sizes [lsearch $sizes $leaf_size] [lsearch $sizes $leaf_size]+2] {
      replace_cell $driver $size
      set trial [register_groups $clock]
      set miss [window_miss $trial $window]
      set arrival [lindex [dict get $trial $driver] 1]
      if {$miss < [lindex $best 0] - 0.001
          || ([lindex $best 1] ne "" && $miss < [lindex $best 0] + 0.001 && $arrival < [lindex $best 3])} {
        set best [list $miss $buffer_cell $size $arrival]
      }
    }
    replace_cell $driver $leaf_size
    bypass_buffer $added
    delete_buffer $added
  }
  lassign $best miss buffer_cell size
  if {$buffer_cell eq ""} {
    puts [format "clock %s: %s kept without a delay buffer, none takes the groups nearer" $clock $driver]
    return
  }
  set added [insert_pin_buffer $driver A $clock $buffer_cell]
  replace_cell $driver $size
  dict set edits $added $buffer_cell
  dict set edits $driver $size
  lassign [dict get [register_groups $clock] $driver] new_early new_late
  puts [format "clock %s: %s at %s delayed by %s %s, %.3f to %.3f ns now %.3f to %.3f ns" $clock $driver \
    $size $buffer_cell $added $early $late $new_early $new_late]
}

# the clock buffer that drives a leaf buffer's input, if it may be resized
proc clock_parent {driver} {
  global sizes
  set net [[[[ord::get_db_block] findInst $driver] findITerm A] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set parent [[$net getFirstOutput] getInst]
  if {[[$parent getMaster] getName] ni $sizes} {
    return ""
  }
  return [$parent getName]
}

# middle of the registers inside a partition, the late arrival at its
# core_clk pin plus the mean tree delay of its timing view, derated
proc partition_middle {instance} {
  global clock_view_derate
  set pin [get_pins $instance/core_clk]
  lassign [partition_clock_tree_delay $instance core_clk slow [get_property $pin slew_max_rise]] early late
  return [expr {[get_property $pin arrival_max_rise] + $clock_view_derate * ($early + $late) / 2}]
}

proc own_mean {clock} {
  set total 0.0
  set count 0
  dict for {driver arrivals} [clock_leaf_groups $clock] {
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc partition_offsets {instances} {
  set mean [own_mean core_clk]
  set offsets [dict create]
  foreach instance $instances {
    dict set offsets $instance [expr {[partition_middle $instance] - $mean}]
  }
  return $offsets
}

# A buffer is taken out of a chain by moving its loads onto its input net,
# so that a trial can be undone with the same cells and names.
proc bypass_buffer {buffer} {
  set inst [[ord::get_db_block] findInst $buffer]
  set input [[$inst findITerm A] getNet]
  set moved {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
      lappend moved $iterm
    }
  }
  return $moved
}

proc restore_buffer {buffer moved} {
  set output [[[[ord::get_db_block] findInst $buffer] findITerm X] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
}

proc delete_buffer {buffer} {
  set inst [[ord::get_db_block] findInst $buffer]
  set output [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The buffers nearest a partition's clock pin are resized until the measure
# comes nearest the target, or whole buffers at the pin are taken out or put
# in, in one direction, where that comes as near after its own resizing.
# Returns whether anything changed.
#
# A pin never takes a whole buffer against the direction of one it took in an
# earlier round. A new or resized buffer is judged where it stands, before
# the legalizer places it, and at the lane clock pins an 8x buffer was then
# moved 100 um along the strip. The next round's extraction read the pin
# 0.05 ns late and took the buffer out, and the round after put one in again.
set pin_steps [dict create]
set round_steps [dict create]

proc trim_pin_buffers {instance pin clock measure target} {
  global partition_clock_sizes partition_clock_sized partition_clock_tolerance kit pin_steps round_steps
  set start [uplevel #0 $measure]
  if {abs($start - $target) <= $partition_clock_tolerance} {
    return 0
  }
  set reach [expr {$partition_clock_sized($pin) - 1}]
  set buffers [pin_buffer_chain $instance $pin $clock]
  set original [list $buffers [buffer_sizes $buffers]]
  set late [expr {$start > $target}]
  set direction [expr {$late ? -1 : 1}]
  set reversed [expr {[dict exists $pin_steps $instance/$pin] && [dict get $pin_steps $instance/$pin] != $direction}]
  foreach step {1 2 3} {
    set sizes [buffer_sizes $buffers]
    set miss [tune_buffer_sizes [lrange $buffers 0 $reach] $partition_clock_sizes $measure $target]
    if {$miss <= $partition_clock_tolerance || ($late && [llength $buffers] == 0)} {
      break
    }
    if {$reversed} {
      puts [format "clock %s at %s/%s: no whole buffer %s, the pin took one the other way in an earlier round" \
        $clock $instance $pin [expr {$late ? "out" : "in"}]]
      break
    }
    set tuned [buffer_sizes $buffers]
    set_buffer_sizes $buffers $sizes
    if {$late} {
      set moved [bypass_buffer [lindex $buffers 0]]
      set trial_buffers [lrange $buffers 1 end]
    } else {
      set added [insert_pin_buffer $instance $pin $clock [lindex $kit(cts_buffers) 1]]
      set trial_buffers [linsert $buffers 0 $added]
    }
    set trial [tune_buffer_sizes [lrange $trial_buffers 0 $reach] $partition_clock_sizes $measure $target]
    if {$trial >= $miss} {
      if {$late} {
        restore_buffer [lindex $buffers 0] $moved
      } else {
        bypass_buffer $added
        delete_buffer $added
      }
      set_buffer_sizes $buffers $tuned
      break
    }
    if {$late} {
      delete_buffer [lindex $buffers 0]
    }
    dict set round_steps $instance/$pin $direction
    set buffers $trial_buffers
    set late [expr {[uplevel #0 $measure] > $target}]
    if {$late != ($start > $target)} {
      break
    }
  }
  # A late pin with no buffer of its own left hangs on a leaf of the tree.
  # Where that leaf drives the pin alone, across the wire from the top's
  # column, its size sets the pin's arrival, so it is tuned too; otherwise
  # the top's own leaves would all be delayed to meet the partition.
  set leaf ""
  if {[llength $buffers] == 0 && [uplevel #0 $measure] > $target + $partition_clock_tolerance} {
    set leaf [pin_tree_leaf $instance $pin]
  }
  set leaf_size ""
  if {$leaf ne ""} {
    set leaf_size [buffer_sizes [list $leaf]]
    tune_buffer_sizes [list $leaf] $partition_clock_sizes $measure $target
    puts [format "clock %s at %s/%s: tree leaf %s %s to %s" $clock $instance $pin $leaf $leaf_size [buffer_sizes [list $leaf]]]
  }
  puts [format "clock %s at %s/%s: %d buffers (%s), %.3f to %.3f ns, target %.3f ns" \
    $clock $instance $pin [llength $buffers] [buffer_sizes $buffers] $start [uplevel #0 $measure] $target]
  return [expr {$original ne [list $buffers [buffer_sizes $buffers]]
    || ($leaf ne "" && $leaf_size ne [buffer_sizes [list $leaf]])}]
}

# the tree's leaf buffer that drives a partition's clock pin and no other
# input but antenna diodes, if the tree builder made it
proc pin_tree_leaf {instance pin} {
  global partition_clock_sizes
  set net [[[[ord::get_db_block] findInst $instance] findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set leaf [[$net getFirstOutput] getInst]
  if {![string match clkbuf_* [$leaf getName]] || [[$leaf getMaster] getName] ni $partition_clock_sizes} {
    return ""
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
      incr loads
    }
  }
  return [expr {$loads == 1 ? [$leaf getName] : ""}]
}

# In mode shift the partitions' registers share the port register bound with
# each other and with the top's own, and each partition spreads most of the
# bound inside, so their middles must end nearer each other than the
# centring's tolerance on each allows. The pin buffers of the earliest and
# latest partitions are resized, one buffer and size at a time, to whatever
# narrows the partitions' range most without widening the registers' spread.
# Whole buffers step 0.08 ns or more and are left to the centring. Returns
# the number of partitions resized.
proc partition_range {instances} {
  set middles [lsort -real -index 1 [lmap instance $instances {list $instance [partition_middle $instance]}]]
  return [list [lindex $middles 0 0] [lindex $middles end 0] \
    [expr {[lindex $middles end 1] - [lindex $middles 0 1]}]]
}

proc register_skew {} {
  lassign [group_spread [register_groups core_clk]] low high
  return [expr {$high - $low}]
}

proc gather_partitions {instances} {
  global partition_clock_sizes partition_clock_sized
  set resized {}
  lassign [partition_range $instances] earliest latest spread
  set start $spread
  set skew [register_skew]
  while 1 {
    set best ""
    foreach instance [list $earliest $latest] {
      set buffers [lrange [pin_buffer_chain $instance core_clk core_clk] 0 [expr {$partition_clock_sized(core_clk) - 1}]]
      foreach buffer $buffers {
        set kept [lindex [buffer_sizes [list $buffer]] 0]
        foreach size $partition_clock_sizes {
          if {$size eq $kept} {
            continue
          }
          replace_cell $buffer $size
          set trial [lindex [partition_range $instances] 2]
          if {$trial < $spread - 0.001 && ($best eq "" || $trial < [lindex $best 3])} {
            set trial_skew [register_skew]
            if {$trial_skew < $skew + 0.0005} {
              set best [list $instance $buffer $size $trial $trial_skew]
            }
          }
        }
        replace_cell $buffer $kept
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best instance buffer size spread skew
    replace_cell $buffer $size
    dict set resized $instance 1
    puts [format "clock core_clk at %s/core_clk: %s to %s, partitions %.3f ns apart, registers %.3f ns" \
      $instance $buffer $size $spread $skew]
    lassign [partition_range $instances] earliest latest spread
  }
  puts [format "clock core_clk: partitions' middles %.3f ns apart, %.3f ns before gathering" $spread $start]
  return [dict size $resized]
}

# clocks whose registers spread over the bound, each with its window
proc clock_windows {report} {
  global clock_eco_clocks bound clock_eco_tolerance
  set windows [dict create]
  foreach clock $clock_eco_clocks {
    set groups [register_groups $clock]
    if {[dict size $groups] == 0} {
      continue
    }
    lassign [group_spread $groups] low high
    if {$report} {
      dict for {name group} $groups {
        if {![lindex $group 2]} {
          puts [format "clock %s: %s fixed, %.3f to %.3f ns" $clock $name {*}[lrange $group 0 1]]
        }
      }
      puts [format "clock %s: registers %.3f to %.3f ns, skew %.3f ns, %d groups (slow, late)" \
        $clock $low $high [expr {$high - $low}] [dict size $groups]]
    }
    if {$high - $low > $bound + $clock_eco_tolerance} {
      set window [target_window $groups $bound]
      dict set windows $clock $window
      puts [format "clock %s: window %.3f to %.3f ns" $clock {*}$window]
    }
  }
  return $windows
}

# the lane clock's arrival at each partition less core_clk's, slow corner
proc lane_offsets {instances} {
  set offsets [dict create]
  foreach instance $instances {
    set lane_clock lane[string range $instance end end]_clk
    dict set offsets $instance [expr {[pin_clock_arrival $instance/lane_clk $lane_clock slow]
      - [pin_clock_arrival $instance/core_clk core_clk slow]}]
  }
  return $offsets
}

proc partitions_off {offsets lanes} {
  global partition_clock_tolerance
  set off [dict create]
  foreach figures [list $offsets $lanes] {
    dict for {name offset} $figures {
      if {abs($offset) > $partition_clock_tolerance} {
        dict set off $name $offset
      }
    }
  }
  return $off
}

read_extraction $results/$stage.before
set partitions [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(BLOCKS)} continue
  $inst getName
}]
set partitions [lsort $partitions]
set windows [clock_windows 1]
set offsets_before [partition_offsets $partitions]
set lanes_before [lane_offsets $partitions]
dict for {name offset} $offsets_before {
  puts [format "clock core_clk: %s registers' middle %+.3f ns from the mean of the own, lane clock %+.3f ns from core_clk at the pins" \
    $name $offset [dict get $lanes_before $name]]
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

# the figures that judge a round: spread, partition offsets, slack
proc balance_figures {} {
  global clock_eco_clocks partitions
  set figures [dict create]
  foreach clock $clock_eco_clocks {
    set groups [register_groups $clock]
    if {[dict size $groups]} {
      lassign [group_spread $groups] low high
      dict set figures skew $clock [expr {$high - $low}]
    }
  }
  dict set figures offsets [partition_offsets $partitions]
  dict set figures lanes [lane_offsets $partitions]
  dict set figures slack [scene_figures]
  return $figures
}

# how far a round's figures lie beyond the window and the tolerance
proc skew_miss {figures} {
  global bound
  set miss 0.0
  if {[dict exists $figures skew]} {
    dict for {clock skew} [dict get $figures skew] {
      set miss [expr {$miss + max($skew - $bound, 0)}]
    }
  }
  return $miss
}

proc balance_miss {figures} {
  global partition_clock_tolerance
  set miss [skew_miss $figures]
  foreach key {offsets lanes} {
    dict for {name offset} [dict get $figures $key] {
      set miss [expr {$miss + max(abs($offset) - $partition_clock_tolerance, 0)}]
    }
  }
  return $miss
}

proc keep_round {round} {
  global results stage
  foreach suffix {odb def v sdc} {
    file copy -force $results/$stage.$suffix $results/$stage.round$round.$suffix
  }
}

set figures_before [balance_figures]
set slack_before [dict get $figures_before slack]
save_stage $stage
keep_round 0
set round_figures [list $figures_before]

set rounds {}
set left $windows
set off [partitions_off $offsets_before $lanes_before]
while {([dict size $left] || [dict size $off]) && [llength $rounds] < $clock_eco_rounds} {
  set round [expr {[llength $rounds] + 1}]
  set_dont_use $kit(dont_use)
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
  foreach {layer adjustment} $layer_adjustment($level) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  lassign [layout_snapshot] cells_before nets_before
  set edits 0

  # Partitions first, since the leaves' window holds them. A partition whose
  # pin cannot come as early as the top's own mean sets the target for the
  # others, so that the partitions' registers meet each other.
  if {[dict size $off]} {
    set target [own_mean core_clk]
    foreach instance $partitions {
      incr edits [trim_pin_buffers $instance core_clk core_clk [list partition_middle $instance] $target]
    }
    set latest [lindex [lsort -real [lmap instance $partitions {partition_middle $instance}]] end]
    if {$latest > $target + $partition_clock_tolerance} {
      puts [format "clock core_clk: partitions centred on the latest, %.3f ns" $latest]
      set target $latest
    }
    foreach instance $partitions {
      incr edits [trim_pin_buffers $instance core_clk core_clk [list partition_middle $instance] $target]
    }
    incr edits [gather_partitions $partitions]

    # In mode shift a lane clock reaches its partition with core_clk, as
    # the clock tree stage set it, so its pin buffers follow.
    foreach instance $partitions {
      set lane_clock lane[string range $instance end end]_clk
      incr edits [trim_pin_buffers $instance lane_clk $lane_clock [list pin_clock_arrival $instance/lane_clk $lane_clock slow] \
        [pin_clock_arrival $instance/core_clk core_clk slow]]
    }
    set left [clock_windows 0]
  }
  dict for {clock window} $left {
    incr edits [dict size [balance_round $clock $window]]
  }
  # A round whose trims cancel leaves the layout as it found it.
  lassign [layout_snapshot] cells_edited nets_edited
  if {$edits == 0 || ($cells_edited eq $cells_before && $nets_edited eq $nets_before)} {
    puts "$stage round $round: no size step brings a group nearer its window"
    break
  }
  set pin_steps [dict merge $pin_steps $round_steps]
  set round_steps [dict create]
  remove_fillers
  global_route -start_incremental
  lappend rounds [reroute_changes $stage $round $cells_before $nets_before]

  save_stage $stage
  keep_round $round
  read_extraction $results/$stage.round
  set left [dict create]
  foreach clock $clock_eco_clocks {
    set groups [register_groups $clock]
    if {[dict size $groups] == 0} {
      continue
    }
    lassign [group_spread $groups] low high
    puts [format "%s round %d: clock %s registers %.3f to %.3f ns, skew %.3f ns" \
      $stage $round $clock $low $high [expr {$high - $low}]]
    if {$high - $low > $bound + $clock_eco_tolerance} {
      set window [target_window $groups $bound]
      report_outside $clock $groups $window
      dict set left $clock $window
    }
  }
  set offsets [partition_offsets $partitions]
  set lanes [lane_offsets $partitions]
  dict for {name offset} $offsets {
    puts [format "%s round %d: %s registers' middle %+.3f ns from the mean of the own, lane clock %+.3f ns from core_clk at the pins" \
      $stage $round $name $offset [dict get $lanes $name]]
  }
  set off [partitions_off $offsets $lanes]
  lappend round_figures [balance_figures]
}

# A round can undo part of an earlier one, since a size step moves a
# group's neighbours too. The stage keeps the round whose registers spread
# least beyond the bound, and of equals the one that ends nearest the window
# and tolerances, the earliest first. The spread comes first because the
# specification bounds it, while the partitions' and lane clocks' offsets
# are the flow's own targets inside it.
set best 0
set index 0
foreach figures $round_figures {
  puts [format "%s round %d: %.3f ns beyond the bound, %.3f ns beyond the window and tolerances" \
    $stage $index [skew_miss $figures] [balance_miss $figures]]
  set kept [lindex $round_figures $best]
  if {[skew_miss $figures] < [skew_miss $kept] - 0.001
      || ([skew_miss $figures] < [skew_miss $kept] + 0.001 && [balance_miss $figures] < [balance_miss $kept] - 0.001)} {
    set best $index
  }
  incr index
}
if {$best != [llength $rounds]} {
  foreach suffix {odb def v sdc} {
    file copy -force $results/$stage.round$best.$suffix $results/$stage.$suffix
  }
}
for {set index 0} {$index < [llength $round_figures]} {incr index} {
  foreach suffix {odb def v sdc} {
    file delete $results/$stage.round$index.$suffix
  }
}
set figures_after [lindex $round_figures $best]
set slack_after [dict get $figures_after slack]

set summary [open $reports/$stage.txt w]
puts $summary [format "%-26s %14s %14s" figure before after]
dict for {clock skew} [expr {[dict exists $figures_before skew] ? [dict get $figures_before skew] : {}}] {
  puts $summary [format "%-26s %14.3f %14.3f" "skew $clock" $skew [dict get $figures_after skew $clock]]
}
dict for {name offset} [dict get $figures_before offsets] {
  puts $summary [format "%-26s %+14.3f %+14.3f" "offset $name" $offset [dict get $figures_after offsets $name]]
}
dict for {name offset} [dict get $figures_before lanes] {
  puts $summary [format "%-26s %+14.3f %+14.3f" "lane clock $name" $offset [dict get $figures_after lanes $name]]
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
set miss [balance_miss $figures_after]
if {[llength $rounds] == 0} {
  puts $summary "result: nothing to balance"
} elseif {$miss < 0.001} {
  puts $summary "result: balanced in $best rounds"
} else {
  puts $summary [format "result: %.3f ns beyond %.3f ns or off centre, round %d of %d kept" $miss $bound $best [llength $rounds]]
}
if {[dict size $negative]} {
  puts $summary "negative slack: [join [dict keys $negative] {, }]"
}
close $summary
