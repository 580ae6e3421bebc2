source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_libraries
read_db $::env(ECO_BASE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [layout_snapshot] cells_before nets_before
set eco_report [open $reports/$::env(ECO_STAGE).txt w]

proc eco_fail {message} {
  error "metal_eco: $message"
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no cell $name"
  }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set net [[[eco_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "$inst_name/$pin is not connected"
  }
  return $net
}

proc eco_is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# registers whose D pin a net reaches through at most DEPTH gates
proc eco_forward_registers {net depth} {
  set registers [dict create]
  set frontier [list $net]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[eco_is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        set output [eco_output_net $inst]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return [lsort [dict keys $registers]]
}

# registers whose names start with a prefix
proc eco_registers_named {prefix} {
  set names {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_is_register $inst] && [string equal -length $length $prefix [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# the net a buffer chain starts from
proc eco_buffer_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc eco_connect {inst_name pin net} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $inst_name/$pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc eco_distance {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# start points in release 2.0's netlist, each checked below by what it drives
# a locked register: the NAND2 that writes it while its output is low
set locked_writes {
  u_register_file.epoch_len    _07179_
  u_register_file.epoch_load   _07151_
  u_register_file.skew_limit_q _07038_
}
# CTRL: the address decode, the inverted write enable, and the inverted write data bit 2
set ctrl_select_driver _05552_
set ctrl_write_gate _10160_
set data_bit_register {u_register_access.access_wdata\[2\]$_DFFE_PP0P_}
# read data bit 2: the NOR3 that gathers the register file's read terms
set read_gather _05664_
set read_gather_pin C
set read_register {u_register_access.read_data\[2\]$_DFFE_PP0P_}

# the write gates: each reaches its own register alone, and all share one write strobe
set strobe NULL
foreach {register gate} $locked_writes {
  set expected [eco_registers_named "$register\\\["]
  set reached [eco_forward_registers [eco_output_net [eco_inst $gate]] 6]
  if {[llength $expected] == 0 || $reached ne $expected} {
    eco_fail "$gate reaches [llength $reached] registers, not the [llength $expected] of $register"
  }
  if {[[[eco_inst $gate] getMaster] getName] ne "sg13g2_nand2_1"} {
    eco_fail "$gate is not a NAND2"
  }
  set source [eco_buffer_source [eco_pin_net $gate B]]
  if {$strobe eq "NULL"} {
    set strobe $source
  } elseif {$source ne $strobe} {
    eco_fail "$gate/B starts from [$source getName], not the write strobe [$strobe getName]"
  }
}
set ctrl_registers [eco_registers_named u_register_file.resync_arm$]
lappend ctrl_registers {*}[eco_registers_named u_register_file.irq_enable_q$]
set ctrl_write_n [eco_output_net [eco_inst $ctrl_write_gate]]
if {[eco_forward_registers $ctrl_write_n 3] ne [lsort $ctrl_registers]} {
  eco_fail "$ctrl_write_gate does not write CTRL alone"
}
set ctrl_select [eco_output_net [eco_inst $ctrl_select_driver]]
if {[eco_pin_net $ctrl_write_gate A] ne $ctrl_select
    || [eco_buffer_source [eco_pin_net $ctrl_write_gate B]] ne $strobe} {
  eco_fail "$ctrl_write_gate is not the CTRL select and the write strobe"
}
set data_bit [[[eco_inst $data_bit_register] findITerm Q] getNet]
set data_bit_n NULL
foreach iterm [$data_bit getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
    set data_bit_n [eco_output_net [$iterm getInst]]
  }
}
if {$data_bit_n eq "NULL"} {
  eco_fail "no inverter on [$data_bit getName]"
}
set read_terms [eco_pin_net $read_gather $read_gather_pin]
if {[eco_forward_registers $read_terms 3] ne [list $read_register]} {
  eco_fail "$read_gather/$read_gather_pin does not reach $read_register alone"
}

# spare clusters nearest the register file cells that the change connects to
set anchors [list [eco_inst $ctrl_select_driver] [eco_inst $ctrl_write_gate] [eco_inst $read_gather]]
foreach {register gate} $locked_writes {
  lappend anchors [eco_inst $gate]
}
set sum_x 0.0
set sum_y 0.0
foreach inst $anchors {
  lassign [eco_center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set anchor [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_x\d+_y\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set ranked {}
dict for {cluster insts} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [eco_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  lappend ranked [list $cluster [eco_distance $center $anchor]]
}
set ranked [lsort -real -index 1 $ranked]
set cluster [lindex $ranked 0 0]
puts $eco_report "anchor: [format {%.1f %.1f} [expr {[lindex $anchor 0] / $dbu}] [expr {[lindex $anchor 1] / $dbu}]] um"
foreach item [lrange $ranked 0 2] {
  puts $eco_report [format "cluster %s: %.1f um from the anchor" [lindex $item 0] [expr {[lindex $item 1] / $dbu}]]
}
puts $eco_report "cluster used: $cluster"

set lock_flop ${cluster}_flop_0
set write_gate ${cluster}_mux2_0
set set_term ${cluster}_nor2_0
set hold_term ${cluster}_nor2_1
set next_state ${cluster}_inv_0
set read_term ${cluster}_aoi21_0
set read_invert ${cluster}_nand2_0

# clock, reset and scan enable: the nearest net of each that has room for one more load
set lock_place [eco_center [eco_inst $lock_flop]]
set register_file_flop [eco_inst [lindex [eco_registers_named u_register_file.resync_arm$] 0]]
proc eco_nearest_net {pin filter place fanout_limit} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_is_register $inst] || [string match spare_* [$inst getName]] || ![{*}$filter $inst]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getITermCount] - 1 >= $fanout_limit} {
      continue
    }
    set distance [eco_distance [eco_center $inst] $place]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
# the port a clock pin reaches through buffers, inverters and clock gates,
# marked where a gate lies on the way
proc eco_clock_root {iterm} {
  set net [$iterm getNet]
  set gated ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? "[[lindex $bterms 0] getName]$gated" : "unclocked"}]
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
        set gated " (gated)"
      }
      default {
        return "[$inst getName]/[[$driver getMTerm] getName]"
      }
    }
  }
  return unclocked
}
set clock_root [eco_clock_root [$register_file_flop findITerm CLK]]
# an ungated leaf of the clock
proc eco_on_clock {root inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[eco_clock_root $iterm] eq $root}]
}
set reset_net [[$register_file_flop findITerm RESET_B] getNet]
set reset_root [eco_buffer_source $reset_net]
proc eco_on_reset {root inst} {
  set iterm [$inst findITerm RESET_B]
  return [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [eco_buffer_source [$iterm getNet]] eq $root}]
}
proc eco_scanned {inst} {
  return [expr {[$inst findITerm SCE] ne "NULL"}]
}
# the kit's fanout limit
set fanout_room 8
lassign [eco_nearest_net CLK [list eco_on_clock $clock_root] $lock_place $fanout_room] clock_net clock_distance
set reset_leaf [lindex [eco_nearest_net RESET_B [list eco_on_reset $reset_root] $lock_place $fanout_room] 0]
set enable_net [lindex [eco_nearest_net SCE eco_scanned $lock_place $fanout_room] 0]
foreach {what net} [list reset $reset_leaf "scan enable" $enable_net] {
  if {$net eq "NULL"} {
    eco_fail "no $what net with room near $lock_flop"
  }
}

# The leaves near the register file are full at the fanout limit, and the
# nearest one with room lay 300 um away, where its longer wire made all its
# registers 0.06 ns late and the port register skew 0.142 ns in shift. Beyond
# this reach the flop takes the cluster's buffer as a leaf of its own, on
# the nearest branch of the tree with room.
proc eco_clocks_registers {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [eco_is_register [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
set clock_leaf_reach [expr {60 * $dbu}]
set clock_buffer ""
set clock_branch NULL
if {$clock_net eq "NULL" || $clock_distance > $clock_leaf_reach} {
  set clock_buffer ${cluster}_buf_0
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [eco_output_net $inst]
    if {$net eq "NULL" || [$net getITermCount] - 1 >= $fanout_room
        || [eco_clock_root [$inst findITerm A]] ne $clock_root} {
      continue
    }
    # a branch drives leaf buffers alone
    set leaves 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![string match sg13g2_buf_* [[$load getMaster] getName]] || ![eco_clocks_registers [eco_output_net $load]]} {
        set leaves -1
        break
      }
      incr leaves
    }
    if {$leaves <= 0} {
      continue
    }
    set distance [eco_distance [eco_center $inst] $lock_place]
    if {$clock_branch eq "NULL" || $distance < $best_distance} {
      set clock_branch $net
      set best_distance $distance
    }
  }
  if {$clock_branch eq "NULL"} {
    eco_fail "no core_clk branch with room for a leaf buffer"
  }
}
# every input of a used spare leaves its tie, except the mux's A1, which
# stays low; the used spares and the cluster's ties may then be changed
set used_names [list $lock_flop $write_gate $set_term $hold_term $next_state $read_term $read_invert]
if {$clock_buffer ne ""} {
  lappend used_names $clock_buffer ${cluster}_nand2_1
}
foreach name $used_names {
  [eco_inst $name] setDoNotTouch 0
  foreach iterm [[eco_inst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
foreach name $used_names {
  foreach iterm [[eco_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && !($name eq $write_gate && [[$iterm getMTerm] getName] eq "A1")} {
      if {![string match spare_*_low_* [[$iterm getNet] getName]]} {
        eco_fail "[$iterm getName] is on [[$iterm getNet] getName], not a spare tie"
      }
      $iterm disconnect
    }
  }
}

# LOCK and its next state: set by a CTRL write with data bit 2, held otherwise
set lock [eco_new_net u_register_file.lock_q]
set lock_next [eco_new_net u_register_file.lock_next]
set lock_hold_n [eco_new_net u_register_file.lock_hold_n]
set lock_set [eco_new_net u_register_file.lock_set]
eco_connect $lock_flop Q $lock
eco_connect $lock_flop D $lock_next
eco_connect $next_state Y $lock_next
eco_connect $next_state A $lock_hold_n
eco_connect $hold_term Y $lock_hold_n
eco_connect $hold_term A $lock
eco_connect $hold_term B $lock_set
eco_connect $set_term Y $lock_set
eco_connect $set_term A $ctrl_write_n
eco_connect $set_term B $data_bit_n

# the write strobe of the three locked registers, low while LOCK is set
set unlocked_strobe [eco_new_net u_register_file.unlocked_write]
eco_connect $write_gate A0 [eco_pin_net [lindex $locked_writes 1] B]
eco_connect $write_gate S $lock
eco_connect $write_gate X $unlocked_strobe
foreach {register gate} $locked_writes {
  eco_connect $gate B $unlocked_strobe
}

# read data bit 2 takes LOCK when CTRL is read
set read_terms_n [eco_new_net u_register_file.read_bit2_n]
set read_terms_lock [eco_new_net u_register_file.read_bit2]
eco_connect $read_term A1 $ctrl_select
eco_connect $read_term A2 $lock
eco_connect $read_term B1 $read_terms
eco_connect $read_term Y $read_terms_n
eco_connect $read_invert A $read_terms_n
eco_connect $read_invert B $read_terms_n
eco_connect $read_invert Y $read_terms_lock
eco_connect $read_gather $read_gather_pin $read_terms_lock

if {$clock_buffer eq ""} {
  eco_connect $lock_flop CLK $clock_net
} else {
  set clock_net [eco_new_net u_register_file.lock_clock]
  eco_connect $clock_buffer A $clock_branch
  eco_connect $clock_buffer X $clock_net
  eco_connect $lock_flop CLK $clock_net
  eco_connect ${cluster}_nand2_1 A $clock_net
  eco_connect ${cluster}_nand2_1 B $clock_net
}
eco_connect $lock_flop RESET_B $reset_leaf
eco_connect $lock_flop SCE $enable_net

# scan: the link of a core_clk chain that the new flop lengthens least
set best_link {}
set best_cost 0
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL" || [$scd getNet] eq "NULL" || [string match spare_* [$inst getName]]
      || ![eco_on_clock $clock_root $inst]} {
    continue
  }
  set driver [[$scd getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
    continue
  }
  set previous [$driver getInst]
  if {![eco_is_register $previous] || [string match spare_* [$previous getName]]
      || ![eco_on_clock $clock_root $previous]} {
    continue
  }
  set from [eco_center $previous]
  set to [eco_center $inst]
  set cost [expr {[eco_distance $from $lock_place] + [eco_distance $lock_place $to] - [eco_distance $from $to]}]
  if {$best_link eq {} || $cost < $best_cost} {
    set best_link [list $previous $inst]
    set best_cost $cost
  }
}
if {$best_link eq {}} {
  eco_fail "no core_clk scan link"
}
lassign $best_link scan_previous scan_next
eco_connect $lock_flop SCD [[$scan_previous findITerm Q] getNet]
eco_connect [$scan_next getName] SCD $lock

# the base's scan report with the new flop in its chain
set base_report [open $::env(ECO_BASE_SCAN_REPORT)]
set lines [split [string trimright [read $base_report] \n] \n]
close $base_report
set previous_name [$scan_previous getName]
set chain ""
set current ""
foreach line $lines {
  if {[regexp {^chain (\d+) order$} $line -> number]} {
    set current $number
  } elseif {$current ne "" && [string trim $line] eq $previous_name} {
    set chain $current
  }
}
if {$chain eq ""} {
  eco_fail "$previous_name is on no chain of the base's scan report"
}
set scan_report [open $reports/scan_chains.rpt w]
set current ""
set lengths {}
foreach line $lines {
  if {$current eq "" && [regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(.*)$} $line -> number in out length lockups domains]} {
    if {$number eq $chain} {
      incr length
      set line [format "%-6d %-14s %-14s %7d %8d  %s" $number $in $out $length $lockups $domains]
    }
    lappend lengths $length
  } elseif {[regexp {^scan flops: (\d+)$} $line -> count]} {
    set line "scan flops: [expr {$count + 1}]"
  } elseif {[regexp {^  (\S+): (\d+)$} $line -> domain count] && $domain eq $clock_root} {
    set line "  $domain: [expr {$count + 1}]"
  } elseif {[regexp {^balance:} $line]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set line [format "balance: longest %d, shortest %d, spread %.1f%%" $longest $shortest \
      [expr {100.0 * ($longest - $shortest) / $shortest}]]
  } elseif {[regexp {^chain (\d+) order$} $line -> number]} {
    set current $number
  }
  puts $scan_report $line
  if {$current eq $chain && [string trim $line] eq $previous_name} {
    puts $scan_report "  $lock_flop"
  }
}
close $scan_report

foreach net [$block getNets] {
  if {[string match ${cluster}_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# nets whose pins changed lose their wires; nothing else may have changed
lassign [layout_snapshot] cells_after nets_after
if {$cells_after ne $cells_before} {
  eco_fail "a cell was added, removed, moved or resized"
}
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
set touched [lsort $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set nets_file [open $results/$::env(ECO_STAGE).nets w]
puts $nets_file [join $touched \n]
close $nets_file

set spares_used [list \
  $lock_flop "LOCK register" \
  $write_gate "write strobe of EPOCH_LEN, EPOCH_LOAD and SKEW_LIMIT, low while LOCK is set" \
  $set_term "CTRL write with data bit 2" \
  $hold_term "LOCK held or set, inverted" \
  $next_state "LOCK next state" \
  $read_term "read data bit 2 with LOCK on a CTRL read, inverted" \
  $read_invert "read data bit 2 with LOCK on a CTRL read"]
if {$clock_buffer ne ""} {
  lappend spares_used $clock_buffer "LOCK's clock leaf, on the core_clk branch [$clock_branch getName]"
  lappend spares_used ${cluster}_nand2_1 "load on LOCK's clock leaf"
}
foreach {name use} $spares_used {
  set inst [eco_inst $name]
  lassign [eco_center $inst] x y
  puts $eco_report [format "spare %s %s at %.2f %.2f um: %s" $name [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] $use]
}
foreach {what net} [list clock $clock_net reset $reset_leaf "scan enable" $enable_net] {
  puts $eco_report "$what net: [$net getName] ([expr {[$net getITermCount] - 1}] loads)"
}
puts $eco_report "scan link: chain $chain, [$scan_previous getName] > $lock_flop > [$scan_next getName]"
puts $eco_report "spares used: [expr {[llength $spares_used] / 2}]"
puts $eco_report "cells changed: 0"
puts $eco_report "nets touched: [llength $touched]"
foreach name $touched {
  puts $eco_report "  $name"
}
close $eco_report

write_db $results/$::env(ECO_STAGE).odb
write_def $results/$::env(ECO_STAGE).def
