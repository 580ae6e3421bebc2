source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/extract.tcl
set level $::env(LEVEL)
set stage $::env(ECO_STAGE)

load_libraries
read_db $::env(ECO_BASE).odb
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set mask_bits 16

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "function eco: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "function eco: no cell $name"
  }
  return $inst
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "function eco: net [$net getName] has no driver"
  }
  return [$driver getInst]
}

# new cells and nets, named so that a later ECO finds them
set added {}
proc add_cell {master name} {
  global added
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "function eco: no master $master"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "function eco: cell $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  lappend added $inst
  return $inst
}

proc add_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "function eco: net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "function eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin name} {
  set net [add_net $name]
  attach $inst $pin $net
  return $net
}

# names as the database keeps them, with escaped bus brackets
proc bit_name {base bit} {
  return "$base\\\[$bit\\\]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A new cell starts at the point it should sit at. Legalization later moves
# it to the nearest free sites, with every start cell locked.
set targets [dict create]
proc aim {inst point} {
  global targets
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set targets [$inst getName] $point
}

# nets of the core_clk tree that drive only leaf buffers
set leaf_parents {}
foreach net [$block getNets] {
  if {![string match "clknet_*_core_clk" [$net getName]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm getInst
  }]
  if {[llength $loads] == 0} {
    continue
  }
  set all_leaves 1
  foreach inst $loads {
    if {![string match "clkbuf_leaf_*" [$inst getName]]} {
      set all_leaves 0
      break
    }
  }
  if {$all_leaves} {
    lappend leaf_parents $net
  }
}

lassign [layout_snapshot] cells_before nets_before
set start_cells [dict size $cells_before]
remove_fillers
global_route -start_incremental

# anchors of the change
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [find_net [bit_name u_register_access.access_address $bit]]
}
set step [find_net [bit_name u_register_access.step_q 0]]
set write [find_net u_register_access.write_q]
set access_cells [concat [lmap net $address {driver_inst $net}] [driver_inst $step] [driver_inst $write]]

# the interrupt level's cone, down to the status flags it reads
set irq_flop [driver_inst [find_net u_register_file.irq_level]]
set status_pins [dict create]
set pending [list [[$irq_flop findITerm D] getNet]]
set visited [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [$net getName]
  if {[regexp {^u_register_file\.status_q\\\[(\d+)\\\]$} $name -> bit]} {
    error "function eco: status flag $bit reaches the interrupt level directly"
  }
  set gate [driver_inst $net]
  if {[dict exists $visited [$gate getName]] || [[$gate getMaster] isSequential]} {
    continue
  }
  dict set visited [$gate getName] 1
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [$iterm getNet]
    if {[regexp {^u_register_file\.status_q\\\[(\d+)\\\]$} [$input getName] -> bit]} {
      dict lappend status_pins $bit $iterm
    } elseif {[[[driver_inst $input] getMaster] isSequential]} {
      continue
    } else {
      lappend pending $input
    }
  }
}
for {set bit 0} {$bit < $mask_bits} {incr bit} {
  if {![dict exists $status_pins $bit] || [llength [dict get $status_pins $bit]] != 1} {
    error "function eco: status flag $bit does not reach the interrupt level exactly once"
  }
}
puts "function eco: interrupt level cone of [dict size $visited] gates reads each flag once"

# Word 9 decode, beside the access registers. Each address bit reaches it
# through a small buffer at its register, so that the decode's wire does not
# load the read multiplexer's address nets, which start the top's longest
# core_clk paths.
set decode_point [centroid $access_cells]
set tapped {}
for {set bit 0} {$bit < 10} {incr bit} {
  set net [lindex $address $bit]
  set tap [add_cell sg13g2_buf_1 eco_mask_address_$bit]
  attach $tap A $net
  lappend tapped [output_net $tap X eco_mask_address_${bit}_out]
  aim $tap [center [driver_inst $net]]
}
set address $tapped
set low [add_cell sg13g2_nor4_1 eco_mask_word_low]
set high [add_cell sg13g2_nor4_1 eco_mask_word_high]
set word [add_cell sg13g2_and4_1 eco_mask_word]
set access [add_cell sg13g2_and2_1 eco_mask_access]
set write_enable [add_cell sg13g2_and2_1 eco_mask_write]
set hold_enable [add_cell sg13g2_nand2_1 eco_mask_hold]
set read_enable [add_cell sg13g2_nor2b_1 eco_mask_read]
foreach pin {A B C D} bit {1 2 4 5} {
  attach $low $pin [lindex $address $bit]
}
foreach pin {A B C D} bit {6 7 8 9} {
  attach $high $pin [lindex $address $bit]
}
attach $word A [lindex $address 0]
attach $word B [lindex $address 3]
attach $word C [output_net $low Y eco_mask_word_low_out]
attach $word D [output_net $high Y eco_mask_word_high_out]
attach $access A $step
attach $access B [output_net $word X eco_mask_word_out]
set access_net [output_net $access X eco_mask_access_out]
attach $write_enable A $access_net
attach $write_enable B $write
attach $hold_enable A $access_net
attach $hold_enable B $write
attach $read_enable B_N $access_net
attach $read_enable A $write
set write_net [output_net $write_enable X eco_mask_write_out]
set hold_net [output_net $hold_enable Y eco_mask_hold_out]
set read_net [output_net $read_enable Y eco_mask_read_out]
foreach inst [list $low $high $word $access $write_enable $hold_enable $read_enable] {
  aim $inst $decode_point
}

# The mask flops hold the complement, reset to 0, as synthesis maps a
# register whose reset value is 1. Q_N gives the mask itself.
set mask_flops {}
set mask_nets {}
set next_gates [dict create]
for {set bit 0} {$bit < $mask_bits} {incr bit} {
  set wdata [find_net [bit_name u_register_access.access_wdata $bit]]
  set status [find_net [bit_name u_register_file.status_q $bit]]
  set read_flop [driver_inst [find_net [bit_name u_register_access.read_data $bit]]]
  set read_next [[$read_flop findITerm D] getNet]
  set flag_pin [lindex [dict get $status_pins $bit] 0]
  set flag_gate [$flag_pin getInst]

  set flop [add_cell sg13g2_sdfrbp_1 "[bit_name u_register_file.irq_mask_q $bit]\$_DFFE_PP1P_"]
  set next [add_cell sg13g2_a22oi_1 eco_mask_next_$bit]
  set term [add_cell sg13g2_and2_1 eco_irq_term_$bit]
  set read [add_cell sg13g2_a21o_1 eco_read_mask_$bit]
  set mask [output_net $flop Q_N [bit_name u_register_file.irq_mask_q $bit]]
  lappend mask_nets $mask
  output_net $flop Q [bit_name u_register_file.irq_mask_n $bit]

  attach $next A1 $write_net
  attach $next A2 $wdata
  attach $next B1 $hold_net
  attach $next B2 $mask
  attach $flop D [output_net $next Y eco_mask_next_${bit}_out]

  attach $term A $status
  attach $term B $mask
  set term_net [output_net $term X eco_irq_term_${bit}_out]
  $flag_pin disconnect
  $flag_pin connect $term_net

  attach $read A1 $read_net
  attach $read A2 $mask
  attach $read B1 $read_next
  set read_net_bit [output_net $read X eco_read_mask_${bit}_out]
  [$read_flop findITerm D] disconnect
  [$read_flop findITerm D] connect $read_net_bit

  set flop_point [centroid [list [driver_inst $wdata] [driver_inst $wdata] $read_flop]]
  aim $flop $flop_point
  aim $next $flop_point
  dict set next_gates [$flop getName] $next
  aim $term [center $flag_gate]
  aim $read [center $read_flop]
  lappend mask_flops $flop
}

# Reset and scan enable come from the nearest existing buffer net of the
# register file's flops that is under the fanout limit of 8.
set max_fanout 8
proc spare_nets {pattern pin} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  return [dict values $nets]
}

proc nearest_spare {nets point max_fanout} {
  set best ""
  foreach net $nets {
    set loads [expr {[$net getITermCount] - 1}]
    if {$loads >= $max_fanout} {
      continue
    }
    set where [center [driver_inst $net]]
    if {$best eq "" || [distance $where $point] < [distance [center [driver_inst $best]] $point]} {
      set best $net
    }
  }
  if {$best eq ""} {
    error "function eco: no net with a spare load near $point"
  }
  return $best
}

# Clock: the leaves near the register file are full, so the flops get leaf
# buffers of their own, eight flops each, on a net of the tree that drives
# only leaf buffers, which keeps the tree's depth. Each group of eight is placed together, with its next-state gates,
# so that its leaf net stays as short as the tree's own.
set leaf_master [[driver_inst [[$irq_flop findITerm CLK] getNet]] getMaster]
set ordered [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 1] - [lindex [center $b] 1]}
}}} $mask_flops]
set leaves {}
for {set group 0} {$group * 8 < [llength $ordered]} {incr group} {
  set sinks [lrange $ordered [expr {$group * 8}] [expr {$group * 8 + 7}]]
  set point [centroid $sinks]
  foreach flop $sinks {
    aim $flop $point
    aim [dict get $next_gates [$flop getName]] $point
  }
  set buffer [add_cell [$leaf_master getName] eco_clkbuf_leaf_${group}_core_clk]
  set parent [nearest_spare $leaf_parents $point $max_fanout]
  attach $buffer A $parent
  set leaf [output_net $buffer X eco_clknet_leaf_${group}_core_clk]
  $leaf setSigType CLOCK
  foreach flop $sinks {
    attach $flop CLK $leaf
  }
  aim $buffer [center [driver_inst $parent]]
  lappend leaves [list [$buffer getName] [$parent getName] [llength $sinks]]
}

# reset and scan enable of each flop
set reset_nets [spare_nets "u_register_file.*" RESET_B]
set enable_nets [spare_nets "u_register_file.*" SCE]
foreach flop $mask_flops {
  set point [dict get $targets [$flop getName]]
  attach $flop RESET_B [nearest_spare $reset_nets $point $max_fanout]
  attach $flop SCE [nearest_spare $enable_nets $point $max_fanout]
}

# Scan: four flops join each of the top's four chains, between the two
# neighbouring core_clk flops of the chain nearest their place.
proc chain_orders {report} {
  set channel [open $report]
  set orders [dict create]
  set chain ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) order$} $line -> chain]} {
      dict set orders $chain {}
    } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> name]} {
      dict lappend orders $chain $name
    } elseif {[string trim $line] eq ""} {
      set chain ""
    }
  }
  close $channel
  return $orders
}

proc on_core_clock {name} {
  set clock [[find_inst $name] findITerm CLK]
  return [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match "clknet_*_core_clk" [[$clock getNet] getName]]}]
}

set orders [chain_orders $::env(ECO_BASE_SCAN_REPORT)]
set chains [lsort -integer [dict keys $orders]]
if {[llength $chains] != 4} {
  error "function eco: expected the top's four chains in $::env(ECO_BASE_SCAN_REPORT), found [llength $chains]"
}
set by_bit [lsort -command {apply {{a b} {
  regexp {\[(\d+)\\?\]} [$a getName] -> x
  regexp {\[(\d+)\\?\]} [$b getName] -> y
  expr {$x - $y}
}}} $mask_flops]
set insertions {}
foreach chain $chains group {0 1 2 3} {
  set members [lrange $by_bit [expr {$group * 4}] [expr {$group * 4 + 3}]]
  set point [centroid $members]
  set order [dict get $orders $chain]
  set best ""
  for {set index 0} {$index + 1 < [llength $order]} {incr index} {
    set before [lindex $order $index]
    set after [lindex $order [expr {$index + 1}]]
    if {![on_core_clock $before] || ![on_core_clock $after]} {
      continue
    }
    set cost [expr {[distance [center [find_inst $before]] $point] + [distance [center [find_inst $after]] $point]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $before $after]
    }
  }
  if {$best eq ""} {
    error "function eco: chain $chain has no two neighbouring core_clk flops"
  }
  lassign $best cost index before after
  set scan_pin [[find_inst $after] findITerm SCD]
  set scan_net [$scan_pin getNet]
  foreach flop $members {
    attach $flop SCD $scan_net
    set scan_net [[$flop findITerm Q] getNet]
  }
  $scan_pin disconnect
  $scan_pin connect $scan_net
  dict set orders $chain [linsert $order [expr {$index + 1}] {*}[lmap flop $members {$flop getName}]]
  lappend insertions [list $chain $before $after [lmap flop $members {$flop getName}]]
}

# The mask nets run about 500 um from the access registers to the flag terms
# beside the read multiplexer's long wires. Twice the spacing keeps their
# coupling off those wires.
create_ndr -name eco_mask_spacing -spacing *2
foreach net $mask_nets {
  assign_ndr -ndr eco_mask_spacing -net [$net getName]
}

# every new pin connected
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "function eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect

set changes [reroute_changes $stage 1 $cells_before $nets_before]

# Each new leaf fans out to flops spread wider than the tree's own clusters.
# Its buffer takes the smallest of the kit's clock buffers that gives the
# least spread of core_clk arrival over all the top's registers, timed at
# the slow corner on the extracted layout. A larger buffer also loads the
# leaf's parent and delays the leaves beside it.
extract_corners $results/$stage.leaf
foreach corner $corners {
  read_spef -corner $corner $results/$stage.leaf.$corner.spef
}
foreach corner $kit(corners) {
  file delete $results/$stage.leaf.$corner.spef
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set mask_clock_pins [lmap flop $mask_flops {get_pins "[$flop getName]/CLK"}]
set own_clock_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set name [get_full_name $pin]
  if {![string match "u_lane*" $name] && ![string match "*irq_mask_q*" $name]} {
    lappend own_clock_pins $pin
  }
}
set reference [mean_arrival $own_clock_pins]
set all_clock_pins [concat $own_clock_pins $mask_clock_pins]
set clock_buffers [lsort -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster $a] getWidth] - [[[ord::get_db] findMaster $b] getWidth]}
}}} $kit(cts_buffers)]
set sizes [dict create]
foreach leaf $leaves {
  set buffer [find_inst [lindex $leaf 0]]
  set best ""
  foreach master $clock_buffers {
    $buffer swapMaster [$db findMaster $master]
    lassign [arrival_range $all_clock_pins] early late
    set spread [expr {$late - $early}]
    if {$best eq "" || $spread < [lindex $best 1] - 0.001} {
      set best [list $master $spread]
    }
  }
  $buffer swapMaster [$db findMaster [lindex $best 0]]
  dict set sizes [$buffer getName] [lindex $best 0]
}
foreach leaf $leaves {
  [find_inst [lindex $leaf 0]] swapMaster $leaf_master
}

set resized [dict filter $sizes script {name master} {
  expr {$master ne [[[find_inst $name] getMaster] getName]}
}]
if {[dict size $resized]} {
  lassign [layout_snapshot] cells_before nets_before
  remove_fillers
  global_route -start_incremental
  dict for {name master} $resized {
    [find_inst $name] swapMaster [$db findMaster $master]
  }
  set second [reroute_changes $stage 2 $cells_before $nets_before]
  set changes [list [expr {[lindex $changes 0] + [lindex $second 0]}] [expr {[lindex $changes 1] + [lindex $second 1]}]]
  extract_corners $results/$stage.leaf
  foreach corner $corners {
    read_spef -corner $corner $results/$stage.leaf.$corner.spef
  }
  foreach corner $kit(corners) {
    file delete $results/$stage.leaf.$corner.spef
  }
}
set own_range [arrival_range $own_clock_pins]
set mask_range [arrival_range $mask_clock_pins]
save_stage $stage

# displacement of each new cell from the point it was aimed at
set moved_most 0
foreach inst $added {
  set displacement [distance [center $inst] [dict get $targets [$inst getName]]]
  set moved_most [expr {max($moved_most, $displacement)}]
}

# the chain report of the base with the new flops in their chains
set source [open $::env(ECO_BASE_SCAN_REPORT)]
set base_report [read $source]
close $source
set report [open $reports/scan_chains.rpt w]
set chain ""
foreach line [split [string trimright $base_report \n] \n] {
  if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+\d+\s+(\d+)\s+(.*)$} $line -> number scan_in scan_out lockups domains]
      && [dict exists $orders $number]} {
    set line [format "%-6d %-14s %-14s %7d %8d  %s" $number $scan_in $scan_out \
      [llength [dict get $orders $number]] $lockups $domains]
  } elseif {[regexp {^scan flops: (\d+)$} $line -> count]} {
    set line "scan flops: [expr {$count + [llength $mask_flops]}]"
  } elseif {[regexp {^  core_clk: (\d+)$} $line -> count]} {
    set line "  core_clk: [expr {$count + [llength $mask_flops]}]"
  } elseif {[regexp {^balance: } $line]} {
    set lengths [lmap chain $chains {llength [dict get $orders $chain]}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set line [format "balance: longest %d, shortest %d, spread %.1f%%" $longest $shortest \
      [expr {100.0 * ($longest - $shortest) / $longest}]]
  } elseif {[regexp {^chain (\d+) order$} $line -> chain]} {
    puts $report $line
    foreach name [dict get $orders $chain] {
      puts $report "  $name"
    }
    continue
  } elseif {$chain ne "" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] eq ""} {
    set chain ""
  }
  puts $report $line
}
close $report

set summary [open $reports/$stage.txt w]
puts $summary "start cells: $start_cells"
puts $summary "cells added: [llength $added]"
set masters [dict create]
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  puts $summary "  $master: $count"
}
puts $summary "interrupt level cone: [dict size $visited] gates, one pin of each flag moved behind its mask"
foreach leaf $leaves {
  lassign $leaf buffer parent sinks
  puts $summary "clock leaf $buffer ([dict get $sizes $buffer]) on $parent: $sinks flops"
}
puts $summary [format "core_clk arrival at the slow corner: other top registers %.3f to %.3f ns, mean %.3f ns; new flops %.3f to %.3f ns" \
  {*}$own_range $reference {*}$mask_range]
foreach insertion $insertions {
  lassign $insertion chain before after members
  puts $summary "chain $chain: [llength $members] flops between $before and $after"
}
puts $summary "cells changed: [lindex $changes 0], nets rerouted: [lindex $changes 1]"
puts $summary [format "largest move from the aimed point: %.2f um" [ord::dbu_to_microns $moved_most]]
close $summary
puts "function eco: [llength $added] cells added, [lindex $changes 1] nets rerouted"
