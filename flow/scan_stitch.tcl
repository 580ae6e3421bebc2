foreach {scan_variable scan_default} {
  scan_chain_count      4
  scan_enable_port      scan_en
  scan_in_port          scan_in
  scan_out_port         scan_out
  scan_lockup_cell      sg13g2_dllrq_1
  scan_tie_high_cell    sg13g2_tiehi
  scan_port_buffer_cell sg13g2_buf_2
  scan_tree_buffer_cell sg13g2_buf_4
  scan_tree_fanout      8
  scan_first_stage      *stage1_q*
} {
  if {![info exists ::$scan_variable]} {
    set ::$scan_variable $scan_default
  }
}

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set ::scan_net_index 0
set ::scan_inst_index 0

proc scan_new_net {} {
  while {[$::scan_block findNet "scan_net_$::scan_net_index"] ne "NULL"} {
    incr ::scan_net_index
  }
  return [odb::dbNet_create $::scan_block "scan_net_$::scan_net_index"]
}

proc scan_new_inst {master_name x y} {
  while {[$::scan_block findInst "scan_cell_$::scan_inst_index"] ne "NULL"} {
    incr ::scan_inst_index
  }
  set master [$::scan_db findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_stitch: no cell $master_name"
  }
  set inst [odb::dbInst_create $::scan_block $master "scan_cell_$::scan_inst_index"]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net]
    $iterm connect $net
  }
  return $net
}

proc scan_buffer_input {master} {
  switch -glob $master {
    sg13g2_buf_* -
    sg13g2_dlygate* {
      return [list A 0]
    }
    sg13g2_inv_* {
      return [list A 1]
    }
    sg13g2_*lgcp_* {
      return [list CLK 0]
    }
  }
  return {}
}

# clock root of a pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $inverted]
        }
      }
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set through [scan_buffer_input [[$inst getMaster] getName]]
    if {$through eq {}} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    set inverted [expr {$inverted ^ [lindex $through 1]}]
    set net [[$inst findITerm [lindex $through 0]] getNet]
  }
  return [list unclocked $inverted]
}

# walks a list of {key x y} in strips across the long side, snaking within each strip
proc scan_snake {points reverse} {
  set count [llength $points]
  if {$count < 2} {
    return [lmap point $points {lindex $point 0}]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]

  # strip pitch that about balances strip returns against steps along a strip
  set pitch [expr {max(sqrt(3.0 * $width * $height / $count), 1.0)}]
  set keyed {}
  foreach point $points {
    lassign $point key x y
    if {$width >= $height} {
      set along [expr {$x - $x0}]
      set across [expr {$y - $y0}]
      set span $width
    } else {
      set along [expr {$y - $y0}]
      set across [expr {$x - $x0}]
      set span $height
    }
    if {$reverse} {
      set along [expr {$span - $along}]
    }
    set strip [expr {int($along / $pitch)}]
    if {$strip % 2} {
      set across [expr {-$across}]
    }
    lappend keyed [list $key $strip $across]
  }
  set ordered [lsort -real -index 2 $keyed]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap item $ordered {lindex $item 0}]
}

proc scan_is_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  return 1
}

# removes a tie cell left without loads
proc scan_drop_tie {net} {
  if {$net eq "NULL" || ![scan_is_dead $net]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

# a frame of its own, so that no name clashes with the flow's variables
apply {{} {
  set scan_start [clock milliseconds]

  # scan enable
  set scan_enable_term [$::scan_block findBTerm $::scan_enable_port]
  if {$scan_enable_term eq "NULL" || [$scan_enable_term getNet] eq "NULL"} {
    error "scan_stitch: no net on port $::scan_enable_port"
  }
  set scan_enable_net [$scan_enable_term getNet]

  # scan flops, whose SCE reaches the scan enable through buffers only
  set scan_flops {}
  set scan_skipped {}
  foreach inst [$::scan_block getInsts] {
    set sce [$inst findITerm SCE]
    set scd [$inst findITerm SCD]
    if {$sce eq "NULL" || $scd eq "NULL"} {
      continue
    }
    set net [$sce getNet]
    while {$net ne "NULL" && $net ne $scan_enable_net} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set net NULL
        break
      }
      set driver_inst [$driver getInst]
      set through [scan_buffer_input [[$driver_inst getMaster] getName]]
      if {$through eq {} || [lindex $through 1]} {
        set net NULL
        break
      }
      set net [[$driver_inst findITerm [lindex $through 0]] getNet]
    }
    if {$net eq "NULL"} {
      lappend scan_skipped [$inst getName]
      continue
    }
    if {[$scd getNet] ne "NULL"} {
      error "scan_stitch: SCD of [$inst getName] is already connected"
    }
    lappend scan_flops $inst
  }
  if {[llength $scan_skipped] > 0} {
    error "scan_stitch: [llength $scan_skipped] scan cells without scan enable, such as [lindex $scan_skipped 0]"
  }
  set scan_flop_count [llength $scan_flops]
  if {$scan_flop_count < $::scan_chain_count} {
    error "scan_stitch: $scan_flop_count scan flops for $::scan_chain_count chains"
  }

  # clock domains
  set scan_domain_of [dict create]
  set scan_domains [dict create]
  foreach inst $scan_flops {
    lassign [scan_clock_root [$inst findITerm CLK]] root inverted
    set domain [expr {$inverted ? "$root (inverted)" : $root}]
    dict set scan_domain_of $inst $domain
    dict lappend scan_domains $domain $inst
  }

  # a synchronizer's first stage and its own second stage travel as one unit
  set scan_units [dict create]
  foreach {domain insts} $scan_domains {
    set by_name [dict create]
    foreach inst $insts {
      dict set by_name [$inst getName] $inst
    }
    set paired [dict create]
    set units {}
    foreach inst $insts {
      if {[dict exists $paired $inst]} {
        continue
      }
      set name [$inst getName]
      set unit [list $inst]
      if {[string match $::scan_first_stage $name]} {
        set second [string map {stage1_q stage2_q} $name]
        if {$second ne $name && [dict exists $by_name $second] && ![dict exists $paired [dict get $by_name $second]]} {
          lappend unit [dict get $by_name $second]
        }
      }
      foreach member $unit {
        dict set paired $member 1
      }
      lappend units $unit
    }
    dict set scan_units $domain $units
  }

  # domains in sweep order along the long side, each one snaking back on the last
  set scan_die [$::scan_block getDieArea]
  set scan_long_x [expr {[$scan_die dx] >= [$scan_die dy]}]
  set scan_domain_order {}
  foreach {domain units} $scan_units {
    set sum 0.0
    foreach unit $units {
      lassign [scan_center [lindex $unit 0]] x y
      set sum [expr {$sum + ($scan_long_x ? $x : $y)}]
    }
    lappend scan_domain_order [list $domain [expr {$sum / [llength $units]}]]
  }
  set scan_domain_order [lmap item [lsort -real -index 1 $scan_domain_order] {lindex $item 0}]

  set scan_sequence {}
  set scan_reverse 0
  foreach domain $scan_domain_order {
    set points {}
    set index 0
    foreach unit [dict get $scan_units $domain] {
      lassign [scan_center [lindex $unit 0]] x y
      lappend points [list $index $x $y]
      incr index
    }
    set units [dict get $scan_units $domain]
    foreach index [scan_snake $points $scan_reverse] {
      lappend scan_sequence [lindex $units $index]
    }
    set scan_reverse [expr {!$scan_reverse}]
  }

  # equal chains, cut between units
  set scan_chains {}
  set unit_index 0
  set placed 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set target [expr {($scan_flop_count * ($chain + 1)) / $::scan_chain_count - $placed}]
    set flops {}
    while {$unit_index < [llength $scan_sequence]} {
      set unit [lindex $scan_sequence $unit_index]
      if {[llength $flops] >= $target} {
        break
      }
      if {[llength $flops] + [llength $unit] > $target && [llength $flops] > 0 && $chain < $::scan_chain_count - 1} {
        break
      }
      lappend flops {*}$unit
      incr unit_index
    }
    if {$chain == $::scan_chain_count - 1} {
      foreach unit [lrange $scan_sequence $unit_index end] {
        lappend flops {*}$unit
      }
    }
    incr placed [llength $flops]
    lappend scan_chains $flops
  }

  # a first stage left without its second stage starts its chain instead of ending it
  set scan_chains [lmap flops $scan_chains {
    set last [lindex $flops end]
    if {[llength $flops] > 1 && [string match $::scan_first_stage [$last getName]]} {
      set flops [linsert [lrange $flops 0 end-1] 0 $last]
    }
    set flops
  }]
  foreach flops $scan_chains {
    if {[string match $::scan_first_stage [[lindex $flops end] getName]]} {
      error "scan_stitch: chain would end on [[lindex $flops end] getName]"
    }
  }

  # ports
  set scan_in_terms {}
  set scan_out_terms {}
  set scan_width 0
  while {[$::scan_block findBTerm "$::scan_in_port\[$scan_width\]"] ne "NULL"} {
    incr scan_width
  }
  if {![info exists ::scan_first_chain]} {
    set ::scan_first_chain [expr {$scan_width - $::scan_chain_count}]
  }
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set index [expr {$::scan_first_chain + $chain}]
    set in_term [$::scan_block findBTerm "$::scan_in_port\[$index\]"]
    set out_term [$::scan_block findBTerm "$::scan_out_port\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan_stitch: no port $::scan_in_port\[$index\] or $::scan_out_port\[$index\]"
    }
    lappend scan_in_terms $in_term
    lappend scan_out_terms $out_term
  }

  # stitch
  set scan_lockups 0
  set scan_rows {}
  foreach flops $scan_chains in_term $scan_in_terms out_term $scan_out_terms {
    set source [$in_term getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $::scan_block [$in_term getName]]
      $in_term connect $source
    }

    # an input buffer that drives nothing else is passed through
    while {[$source getITermCount] == 1} {
      set load [lindex [$source getITerms] 0]
      set through [scan_buffer_input [[[$load getInst] getMaster] getName]]
      if {$through ne {} && ![lindex $through 1] && [[$load getMTerm] getName] eq [lindex $through 0]} {
        set next [[$load getInst] getFirstOutput]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
          break
        }
        set source [$next getNet]
      } else {
        break
      }
    }

    set previous NULL
    set domains {}
    set lockups 0
    foreach inst $flops {
      set domain [dict get $scan_domain_of $inst]
      if {$previous ne "NULL" && $domain ne [dict get $scan_domain_of $previous]} {
        # lockup latch, open while the launching clock is low
        lassign [scan_center $previous] x0 y0
        lassign [scan_center $inst] x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set latch [scan_new_inst $::scan_lockup_cell $x $y]
        set tie [scan_new_inst $::scan_tie_high_cell $x $y]
        set tie_net [scan_new_net]
        [$tie getFirstOutput] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $source
        set source [scan_new_net]
        [$latch findITerm Q] connect $source
        $latch setDoNotTouch 1
        $tie setDoNotTouch 1
        incr lockups
      }
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
      [$inst findITerm SCD] connect $source
      set source [scan_output_net [$inst findITerm Q]]
      set previous $inst
    }

    # the port's tie goes, its buffer stays or is added
    set port_net [$out_term getNet]
    set buffer NULL
    if {$port_net ne "NULL"} {
      set driver [$port_net getFirstOutput]
      if {$driver ne "NULL" && [llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 1} {
        set through [scan_buffer_input [[[$driver getInst] getMaster] getName]]
        if {$through ne {} && ![lindex $through 1]} {
          set buffer [$driver getInst]
        }
      }
    }
    if {$buffer eq "NULL"} {
      if {$port_net ne "NULL"} {
        $out_term disconnect
        scan_drop_tie $port_net
      }
      if {[$::scan_block findNet [$out_term getName]] eq "NULL"} {
        set port_net [odb::dbNet_create $::scan_block [$out_term getName]]
      } else {
        set port_net [scan_new_net]
      }
      $out_term connect $port_net
      lassign [scan_center $previous] x y
      set buffer [scan_new_inst $::scan_port_buffer_cell $x $y]
      [$buffer getFirstOutput] connect $port_net
    }
    set buffer_input [$buffer findITerm [lindex [scan_buffer_input [[$buffer getMaster] getName]] 0]]
    set tie_net [$buffer_input getNet]
    if {$tie_net ne "NULL"} {
      $buffer_input disconnect
      scan_drop_tie $tie_net
    }
    $buffer_input connect $source

    incr scan_lockups $lockups
    lappend scan_rows [list [$in_term getName] [$out_term getName] [llength $flops] $lockups \
      [lindex $flops 0] [lindex $flops end] $domains]
  }

  # scan enable tree, built bottom up from groups of nearby loads
  set scan_tree_buffers 0
  set scan_tree_levels 0
  set scan_loads {}
  foreach iterm [$scan_enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend scan_loads $iterm
    }
  }
  while {[llength $scan_loads] > $::scan_tree_fanout} {
    set points {}
    set index 0
    foreach iterm $scan_loads {
      lassign [scan_center [$iterm getInst]] x y
      lappend points [list $index $x $y]
      incr index
    }
    set ordered [scan_snake $points 0]
    set next_loads {}
    for {set first 0} {$first < [llength $ordered]} {incr first $::scan_tree_fanout} {
      set group [lrange $ordered $first [expr {$first + $::scan_tree_fanout - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      foreach index $group {
        lassign [lindex $points $index] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set buffer [scan_new_inst $::scan_tree_buffer_cell \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set branch [scan_new_net]
      [$buffer getFirstOutput] connect $branch
      foreach index $group {
        set iterm [lindex $scan_loads $index]
        $iterm disconnect
        $iterm connect $branch
      }
      set buffer_input [$buffer getFirstInput]
      $buffer_input connect $scan_enable_net
      lappend next_loads $buffer_input
      incr scan_tree_buffers
    }
    set scan_loads $next_loads
    incr scan_tree_levels
  }

  # report
  set lengths [lmap row $scan_rows {lindex $row 2}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  set seconds [expr {([clock milliseconds] - $scan_start) / 1000.0}]

  # without a report path the report goes to the log
  if {[info exists ::scan_report]} {
    set report [open $::scan_report w]
  } else {
    set report stdout
  }
  puts $report "scan chains of [$::scan_block getName]"
  puts $report ""
  puts $report [format "%-6s %-14s %-14s %7s %8s  %s" chain scan_in scan_out length lockups domains]
  set chain 0
  foreach row $scan_rows {
    lassign $row in_name out_name length lockups first last domains
    puts $report [format "%-6d %-14s %-14s %7d %8d  %s" \
      [expr {$::scan_first_chain + $chain}] $in_name $out_name $length $lockups [join $domains " > "]]
    incr chain
  }
  puts $report ""
  puts $report "scan flops: $scan_flop_count"
  puts $report "clock domains: [dict size $scan_domains]"
  foreach domain $scan_domain_order {
    puts $report "  $domain: [llength [dict get $scan_domains $domain]]"
  }
  puts $report "lockup latches: $scan_lockups"
  puts $report [format "balance: longest %d, shortest %d, spread %.1f%%" $longest $shortest $spread]
  puts $report "scan enable tree: $scan_tree_buffers buffers in $scan_tree_levels levels"
  puts $report [format "runtime: %.1f s" $seconds]
  puts $report ""
  if {$report ne "stdout"} {
    set chain 0
    foreach flops $scan_chains {
      puts $report "chain [expr {$::scan_first_chain + $chain}] order"
      foreach inst $flops {
        puts $report "  [$inst getName]"
      }
      incr chain
    }
    close $report
  }

  puts "scan_stitch: $::scan_chain_count chains of $shortest to $longest flops, $scan_lockups lockup latches, $scan_tree_buffers scan enable buffers, [format %.1f $seconds] s"
}}
