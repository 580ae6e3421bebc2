if {![info exists ::scan_enable_port]} {
  set ::scan_enable_port scan_en
}

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# Every flop has a twin, since all of the kit's flops have the active-low
# reset, and none is left out. Synchronizer stages are scanned as well, and the
# stitch keeps each first stage directly ahead of its own second stage, so no
# chain ends on one. Latches, clock gates, SRAMs and hardened partitions are
# no flops and stay as they are.
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set scan_enable_term [$scan_block findBTerm $::scan_enable_port]
if {$scan_enable_term eq "NULL"} {
  error "scan_replace: no port $::scan_enable_port"
}
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block $::scan_enable_port]
  $scan_enable_term connect $scan_enable_net
}

# flops to swap
set scan_swaps {}
set scan_unknown {}
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    lappend scan_swaps $inst
  } elseif {[string match "sg13g2_sdf*" $master]} {
    # a scan flop that synthesis used for its own mux can't join a chain
    set sce [[$inst findITerm SCE] getNet]
    if {$sce eq "NULL" || [$sce getName] ne [$scan_enable_net getName]} {
      lappend scan_unknown "[$inst getName] ($master)"
    }
  } elseif {[string match "sg13g2_*df*" $master]} {
    lappend scan_unknown "[$inst getName] ($master)"
  }
}
if {[llength $scan_unknown] > 0} {
  error "scan_replace: [llength $scan_unknown] flops without a scan twin, such as [lindex $scan_unknown 0]"
}

# Deleting a flop also deletes every constraint that names one of its pins,
# so the constraints are read after this. Run it ahead of the power grid so
# that the grid's global connections take in the new cells.
set scan_start [clock milliseconds]
set scan_top_module [$scan_block getTopModule]
foreach inst $scan_swaps {
  set name [$inst getName]
  set twin [$scan_db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]
  }

  odb::dbInst_destroy $inst
  if {$module ne "NULL" && $module ne $scan_top_module} {
    set new [odb::dbInst_create $scan_block $twin $name 0 $module]
  } else {
    set new [odb::dbInst_create $scan_block $twin $name]
  }

  foreach {pin net modnet} $pins {
    set iterm [$new findITerm $pin]
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    if {$modnet ne "NULL"} {
      $iterm connect $modnet
    }
  }
  [$new findITerm SCE] connect $scan_enable_net

  $new setOrient $orient
  $new setLocation {*}$location
  if {$status ne "NONE"} {
    $new setPlacementStatus $status
  }
}

puts "scan_replace: [llength $scan_swaps] flops swapped in [expr {([clock milliseconds] - $scan_start) / 1000.0}] s, SCE on [$scan_enable_net getName]"
