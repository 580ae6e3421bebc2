source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl

# A scratch database in which only the touched nets can be routed: every
# other net's wiring becomes special wiring, which the router keeps as it
# is. The router otherwise moves neighbours and clock trunks, on the thick
# layers too. Made special in a database read from the DEF, since a
# database read from the .odb stopped the router.
load_libraries
read_def $results/$::env(ECO_STAGE).def
set block [ord::get_db_block]

set nets_file [open $results/$::env(ECO_STAGE).nets]
set touched [dict create]
foreach name [split [string trim [read $nets_file]] \n] {
  dict set touched $name 1
}
close $nets_file

set held 0
set shapes 0
set item [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $item begin $wire
  while {[$item next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held as special wiring ($shapes shapes), [dict size $touched] nets to route"

# the touched nets on Metal1 to Metal5 alone
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $layer_adjustment(top) {
  if {$layer ne "TopMetal1"} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# A held net whose wire covers a used spare's pin leaves no access to it,
# so a net that the router reports in a violation is freed and routed again
# with the touched ones, for at most three rounds.
set blockers {}
set drc_report $reports/$::env(ECO_STAGE).route_drc.rpt
for {set round 1} {1} {incr round} {
  global_route -congestion_report_file $reports/$::env(ECO_STAGE).congestion_$round.rpt -verbose
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $drc_report -verbose 1
  set report [open $drc_report]
  set text [read $report]
  close $report
  if {[string trim $text] eq ""} {
    break
  }
  set freed {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $name ni $freed} {
      lappend freed $name
    }
  }
  if {$round == 3 || [llength $freed] == 0} {
    error "metal_route: violations left after round $round, in $drc_report"
  }
  puts "metal_route: round $round left violations; freeing [join $freed {, }]"
  foreach name $freed {
    set net [$block findNet $name]
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    dict set touched $name 1
    lappend blockers $name
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set blockers_file [open $results/$::env(ECO_STAGE).blockers w]
puts -nonewline $blockers_file [join $blockers \n]
close $blockers_file
puts "metal_route: [dict size $touched] nets routed, [llength $blockers] of them freed to clear a pin"
set eco_report [open $reports/$::env(ECO_STAGE).txt a]
puts $eco_report "nets freed to clear a pin: [llength $blockers]"
foreach name $blockers {
  puts $eco_report "  $name"
}
puts $eco_report "nets rerouted: [dict size $touched]"
close $eco_report

# only the touched nets' routes leave this database
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
  }
}
write_def $results/$::env(ECO_STAGE).scratch.def
