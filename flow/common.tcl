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

# The layout tool's options that OpenROAD's commands lack come from the file
# that its make include names. OpenROAD itself needs none.
set repair_in_place {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)] && $::env(LAYOUT_TOOL_OPTIONS) ne ""} {
  source $::env(LAYOUT_TOOL_OPTIONS)
}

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

  # Once port delays name a reference pin, the timer also lists input ports
  # that drive nothing (unused register bits) as unconstrained endpoints.
  # Spare flops are unclocked on purpose, their clock pin tied low.
  set block [ord::get_db_block]
  set sections {}
  foreach line [split $text \n] {
    if {![string match "  *" $line]} {
      lappend sections [list $line 0 {}]
      continue
    }
    lassign [lindex $sections end] header dropped lines
    set name [string trim $line]
    set term [$block findBTerm $name]
    set unused_input [expr {$term ne "NULL" && [$term getIoType] eq "INPUT"
      && ([$term getNet] eq "NULL" || [[$term getNet] getITermCount] == 0)}]
    set spare [regexp {^spare_x\d+_y\d+_flop_\d+/\w+$} $name]
    if {$unused_input || $spare} {
      incr dropped
    } else {
      lappend lines $line
    }
    lset sections end [list $header $dropped $lines]
  }
  set kept {}
  foreach section $sections {
    lassign $section header dropped lines
    if {[regexp {^Warning: There (are|is) (\d+) } $header -> verb count] && $count == $dropped} {
      continue
    }
    lappend kept $header {*}$lines
  }
  set text [string trim [join $kept \n]]
  if {$text ne ""} {
    error "$stage: check_setup found gaps in the constraints, see $report"
  }
}

# Every signal pin at the place and on the layer that a pin list gives,
# one shape a pin. A port that the list lacks stops the flow.
proc place_listed_pins {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set use ""
  foreach line $lines {
    if {[regexp {^pin (\S+) \S+ (\S+)$} $line -> pin use]} {
      continue
    }
    if {![regexp {^\s+rect (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> layer x0 y0 x1 y1] || $use in {POWER GROUND}} {
      continue
    }
    if {[info exists placed($pin)]} {
      error "pins: $pin has more than one shape in $path"
    }
    place_pin -pin_name $pin -layer $layer \
      -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set placed($pin) 1
  }
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && ![info exists placed([$term getName])]} {
      error "pins: [$term getName] is not in $path"
    }
  }
  puts "pins: [array size placed] placed from $path"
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

# Scan enable and test mode are left free in the layout's repairs, so that
# hold is repaired on the shift paths too; the sign-off modes hold them by
# case analysis.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# Loads of the kit's cells and of the partitions are counted as sinks; a
# buffer or inverter of the tree is not.
proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    return 0
  }
  return 1
}

# The tree builder may leave a clock net of ten sinks or fewer without a
# buffer, driven straight from its port or clock gate; each such net gets one.
proc buffer_bare_clock_nets {buffer_cell} {
  set block [ord::get_db_block]
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set term [$block findBTerm [get_full_name $source]]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend roots [$term getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend roots [$output getNet]
      }
    }
  }
  set buffered 0
  foreach net $roots {
    set loads {}
    set bare 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads $iterm
      if {![is_clock_sink $iterm]} {
        set bare 0
      }
    }
    if {$bare && [llength $loads] > 0 && [llength $loads] <= 10} {
      set name [$net getName]

      # midway between the driver and the middle of the sinks
      set points {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend points [list $x $y]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
      } else {
        set found [[lindex [$net getBTerms] 0] getFirstPinLocation]
        lassign $found found x y
      }
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set x [expr {($x + $sum_x / [llength $points]) / 2}]
      set y [expr {($y + $sum_y / [llength $points]) / 2}]
      insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_leaf_buffer -net_name clock_leaf
      puts "clock net $name: [llength $loads] sinks, buffered"
      incr buffered
    }
  }
  return $buffered
}

# setup and hold over the loaded corners, the worst ends of each, and the
# electrical limits
proc report_stage_timing {stage} {
  global reports corners
  set path $reports/$stage.tns.txt
  report_tns -max -digits 3 > $path
  report_wns -max -digits 3 >> $path
  report_worst_slack -max -digits 3 >> $path
  report_tns -min -digits 3 >> $path
  report_wns -min -digits 3 >> $path
  report_worst_slack -min -digits 3 >> $path
  foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -group_path_count 3 -format end -digits 3 \
      > $reports/$stage.ends_$corner.txt
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/$stage.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
  report_clock_latency -digits 3 > $reports/$stage.clock_latency.txt
  report_design_area > $reports/$stage.area.txt
}

# extracted parasitics where the stage has them, else estimates from the
# placement; clocks are propagated from the tree on
proc stage_parasitics {stage} {
  global results corners
  if {$stage ni {2_floorplan 3_place}} {
    set_propagated_clock [all_clocks]
  }
  if {[file exists $results/$stage.[lindex $corners 0].spef]} {
    foreach corner $corners {
      read_spef -corner $corner $results/$stage.$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
}

# earliest and latest latency of a clock at its register and macro pins
proc clock_latency_range {clock} {
  with_output_to_variable text [list report_clock_latency -clocks $clock -digits 4]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "no latency of $clock in: $text"
}

# Buffers at the root of a clock until its latest latency reaches another
# clock's. The scan path from the leader's lockup latch into the follower's
# first flop has only the quarter period between the two edges, so the
# follower must not end early.
proc delay_clock_root {clock leader buffer_cell} {
  set block [ord::get_db_block]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set target [lindex [clock_latency_range $leader] 1]
  set added 0
  while {[lindex [clock_latency_range $clock] 1] < $target} {
    if {$added >= 40} {
      error "delay_clock_root: $clock still early after $added buffers"
    }
    set net [$port getNet]
    set load [lindex [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}] 0]
    lassign [$load getAvgXY] found x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $buffer_cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    incr added
    estimate_parasitics -placement
  }
  puts "clock $clock: $added buffers at its root, latency [clock_latency_range $clock], $leader [clock_latency_range $leader]"
}

# arrival of a clock's rising edge at a pin, midway between early and late
proc pin_clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin: $text"
  }
  return [expr {($early + $late) / 2}]
}

# arrival at a pin after the parasitics are estimated again
proc estimated_pin_arrival {pin clock corner parasitics} {
  estimate_parasitics $parasitics
  return [pin_clock_arrival $pin $clock $corner]
}

# The buffers that a partition's clock pin hangs behind, nearest the pin
# first: each was put in by the centring and drives one buffer or the pin
# alone, besides antenna diodes.
proc pin_buffer_chain {instance pin clock} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $instance] findITerm $pin]
  set chain {}
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match ${clock}_balance* [$inst getName]]} {
      break
    }
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    lappend chain [$inst getName]
    set iterm [$inst findITerm A]
  }
  return $chain
}

proc insert_pin_buffer {instance pin clock buffer_cell} {
  set iterm [[[ord::get_db_block] findInst $instance] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -load_pins [get_pins $instance/$pin] -buffer_cell $buffer_cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${clock}_balance -net_name ${clock}_balance
  return [[[[$iterm getNet] getFirstOutput] getInst] getName]
}

proc buffer_sizes {buffers} {
  set block [ord::get_db_block]
  return [lmap buffer $buffers {[[$block findInst $buffer] getMaster] getName}]
}

proc set_buffer_sizes {buffers sizes} {
  foreach buffer $buffers size $sizes {
    replace_cell $buffer $size
  }
}

# Each buffer in turn takes the size that brings the measured arrival
# nearest the target, in two passes, since one buffer's size also moves the
# delay of the buffer ahead of it. Returns the distance left.
proc tune_buffer_sizes {buffers sizes measure target} {
  set block [ord::get_db_block]
  set miss [expr {abs([uplevel #0 $measure] - $target)}]
  foreach pass {1 2} {
    foreach buffer $buffers {
      set kept [[[$block findInst $buffer] getMaster] getName]
      foreach size $sizes {
        if {$size eq $kept} {
          continue
        }
        replace_cell $buffer $size
        set trial [expr {abs([uplevel #0 $measure] - $target)}]
        if {$trial < $miss - 0.0005} {
          set miss $trial
          set kept $size
        }
      }
      replace_cell $buffer $kept
    }
  }
  return $miss
}

# Buffers ahead of a partition's clock pin, beside the pin and each driving
# the next or the pin alone, since a tree net can feed several partitions.
# One buffer steps the arrival by 0.1 to 0.18 ns at the slow corner, so after
# each one the sizes of those nearest the pin are tuned, and a buffer that
# leaves the pin further from the target than one fewer did is taken out
# again.
proc delay_partition_clock {instance pin clock corner target buffer_cell parasitics} {
  global partition_clock_sizes partition_clock_sized partition_clock_tolerance
  set measure [list estimated_pin_arrival $instance/$pin $clock $corner $parasitics]
  set start [pin_clock_arrival $instance/$pin $clock $corner]
  set arrival $start
  set miss [expr {abs($target - $start)}]
  set buffers {}
  set sizes {}
  while {$arrival < $target - $partition_clock_tolerance} {
    if {[llength $buffers] >= 40} {
      error "delay_partition_clock: $clock still early at $instance/$pin after [llength $buffers] buffers"
    }
    lappend buffers [insert_pin_buffer $instance $pin $clock $buffer_cell]
    set sized [lrange $buffers end-[expr {$partition_clock_sized($pin) - 1}] end]
    set trial [tune_buffer_sizes $sized $partition_clock_sizes $measure $target]
    if {$trial >= $miss} {
      remove_buffers [get_cells [lindex $buffers end]]
      set buffers [lrange $buffers 0 end-1]
      set_buffer_sizes $buffers $sizes
      break
    }
    set miss $trial
    set sizes [buffer_sizes $buffers]
    set arrival [uplevel #0 $measure]
  }
  set arrival [uplevel #0 $measure]
  return [list [llength $buffers] $start $arrival $sizes]
}

# buffers ahead of a partition's clock pin until its clock reaches the pin
# nearest the leader clock at the leader pin of the same partition
proc balance_partition_clock {instance pin clock leader_pin leader corner buffer_cell} {
  set target [pin_clock_arrival $instance/$leader_pin $leader $corner]
  lassign [delay_partition_clock $instance $pin $clock $corner $target $buffer_cell -placement] added start arrival sizes
  puts [format "clock %s at %s/%s: %d buffers (%s), %.3f to %.3f ns, %s at %s %.3f ns (%s)" \
    $clock $instance $pin $added $sizes $start $arrival $leader $leader_pin $target $corner]
}

# value of a one-dimensional table of a timing view at one index, linear
# between the points and beyond the ends
proc table_value {indices values index} {
  set last [expr {[llength $indices] - 1}]
  set i 0
  while {$i < $last - 1 && $index > [lindex $indices [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $indices $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($index - $x0) / ($x1 - $x0)}]
}

# earliest and latest clock tree delay inside a partition behind one clock
# pin, rising, from the partition's timing view of the corner at the given
# input slew
proc partition_clock_tree_delay {instance pin corner slew} {
  set master [[[ord::get_db_block] findInst $instance] getMaster]
  set path $::env(BLOCK_VIEWS)/[$master getName]_$corner.lib
  set channel [open $path]
  set text [read $channel]
  close $channel

  set templates [dict create]
  foreach {match name indices} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $indices ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "partition_clock_tree_delay: no pin $pin in $path"
  }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end end
  }
  set body [string range $text $start $end]
  set delays [dict create]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $body -> template values]} {
      error "partition_clock_tree_delay: no $type rise table at $pin in $path"
    }
    dict set delays $type [table_value [dict get $templates $template] [split $values ,] $slew]
  }
  return [list [dict get $delays min_clock_tree_path] [dict get $delays max_clock_tree_path]]
}

# Each partition's core_clk pin is delayed until the middle of its registers'
# range, the pin's arrival plus the tree delays of its timing view, meets the
# middle of the level's own registers at the corner. Arrivals are midway
# between early and late, as the views' delays are without derates.
proc center_partition_clocks {instances pin clock corner buffer_cell parasitics} {
  set own {}
  foreach register [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_full_name [get_cells -of_objects $register]] in $instances} {
      continue
    }
    lappend own [pin_clock_arrival [get_full_name $register] $clock $corner]
  }
  set own [lsort -real $own]
  set own_middle [expr {([lindex $own 0] + [lindex $own end]) / 2}]
  foreach instance $instances {
    set slew [get_property [get_pins $instance/$pin] slew_max_rise]
    lassign [partition_clock_tree_delay $instance $pin $corner $slew] early late
    set inside [expr {($early + $late) / 2}]
    set target [expr {$own_middle - $inside}]
    lassign [delay_partition_clock $instance $pin $clock $corner $target $buffer_cell $parasitics] added start arrival sizes
    puts [format "clock %s at %s/%s: %d buffers (%s), %.3f to %.3f ns, target %.3f ns, registers %.3f to %.3f ns inside, own registers %.3f to %.3f ns (%s)" \
      $clock $instance $pin $added $sizes $start $arrival $target $early $late [lindex $own 0] [lindex $own end] $corner]
  }
}

# buffers of the trees that drive the registers' reset pins, found from the
# pins back through plain buffers
proc reset_buffers {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set term [$inst findITerm RESET_B]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      dict set nets [[$term getNet] getName] [$term getNet]
    }
  }
  set found {}
  while {[dict size $nets]} {
    set upstream {}
    dict for {name net} $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set inst_name [$inst getName]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $found $inst_name]} {
        continue
      }
      dict set found $inst_name 1
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        dict set upstream [[$input getNet] getName] [$input getNet]
      }
    }
    set nets $upstream
  }
  return [dict keys $found]
}

# Clock pins of the level's own registers and macros on one clock, grouped by
# the cell that drives them, with each pin's late arrival: {driver {arrival
# ...}}. Partitions are left out, since their registers lie behind one pin.
proc clock_leaf_groups {clock} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] in $::env(BLOCKS)} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock_leaf_groups: no arrival of $clock at $name"
    }
    dict lappend groups [[[$net getFirstOutput] getInst] getName] $arrival
  }
  return $groups
}

# Earliest and latest late arrival of a clock at the registers inside each
# partition: the late arrival at its pin plus the tree delays of its timing
# view at the pin's slew, with the late derate, which the view leaves out.
proc partition_register_ranges {clock corner derate} {
  set ranges [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(BLOCKS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || $clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        continue
      }
      if {[catch {partition_clock_tree_delay [$inst getName] [get_name $pin] $corner \
                    [get_property $pin slew_max_rise]} delays]} {
        continue
      }
      lassign $delays early late
      set arrival [get_property $pin arrival_max_rise]
      dict set ranges [$inst getName] [list [expr {$arrival + $derate * $early}] [expr {$arrival + $derate * $late}]]
    }
  }
  return $ranges
}

# worst setup and hold slack of one scene, over its path groups
proc scene_slack {name side} {
  with_output_to_variable text [list report_checks -scenes $name -path_delay $side \
    -group_path_count 1 -format end -digits 3]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "scene_slack: no $side path timed in scene $name"
  }
  return $worst
}

# master, place and orientation of every cell, and the pins of every signal net
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    dict set nets [$net getName] $pins
  }
  return [list $cells $nets]
}

# New and changed cells are legalized around the others, which stay put, and
# the nets whose pins, cells or cell places changed are routed again.
proc reroute_changes {stage round cells_before nets_before} {
  global kit reports
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed, or whose cells were resized or moved
  lassign [layout_snapshot] cells_after nets_after
  set changed_cells [lmap name [dict keys $cells_after] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]} continue
    set name
  }]
  set changed {}
  foreach name $changed_cells {
    dict set changed $name 1
  }
  set touched_nets {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend touched_nets $name
      continue
    }
    foreach pin $pins {
      if {[dict exists $changed [lindex $pin 0]]} {
        lappend touched_nets $name
        break
      }
    }
  }
  set block [ord::get_db_block]
  foreach name $touched_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage round $round: [llength $changed_cells] cells changed, [llength $touched_nets] nets rerouted"

  global_route -end_incremental -congestion_report_file $reports/$stage.congestion_$round.rpt
  detailed_route -output_drc $reports/$stage.drc_$round.rpt -verbose 1
  check_antennas -report_file $reports/$stage.antenna_$round.txt

  filler_placement $kit(fill_cells)
  global_connect
  check_placement -verbose
  check_supplies $stage
  return [list [llength $changed_cells] [llength $touched_nets]]
}

# clock nets above the leaves: every load is a buffer, an inverter or a
# clock gate of the tree
proc clock_trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      if {![regexp {^sg13g2_(buf|inv|s?lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
        set trunk 0
        break
      }
    }
    if {$trunk && $loads > 0} {
      lappend nets $net
    }
  }
  return $nets
}

# signal nets whose global routes are longer than min_length um, as the
# router's length report gives them, leaving out nets that have a rule
proc long_signal_nets {min_length report} {
  report_wire_length -net [get_nets *] -global_route -file $report
  set block [ord::get_db_block]
  set nets {}
  set channel [open $report]
  gets $channel header
  while {[gets $channel line] >= 0} {
    if {![regexp {^\S+ (\S+) ([0-9.]+) [0-9]+$} $line -> name length]} {
      close $channel
      error "long_signal_nets: unparsed line in $report: $line"
    }
    if {$length <= $min_length} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $channel
      error "long_signal_nets: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    lappend nets $net
  }
  close $channel
  return $nets
}

# gives each net the rule, creating the rule on first use
proc rule_nets {rule options nets} {
  if {[[ord::get_db_block] findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule {*}$options
  }
  foreach net $nets {
    assign_ndr -ndr $rule -net [$net getName]
  }
  return [llength $nets]
}
