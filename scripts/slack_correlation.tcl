source $::env(FLOW_DIR)/common.tcl
set stage $::env(SLACK_STAGE)

load_libraries
read_def $::env(SLACK_DEF)

# each stage timed as the flow times it: ideal clocks and placement
# estimates before the tree, the tree's latency after it, and extraction
# once routed
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_wire_values
if {$stage eq "route"} {
  read_spef $::env(SLACK_SPEF)

  # every loaded net annotated; an SRAM output that drives nothing has no
  # wire to extract
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![string match " *" $line] || $name eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] || $partial} {
    error "[llength $unannotated] loaded nets without parasitics, such as [lrange $unannotated 0 4]; $partial partly annotated"
  }
} else {
  estimate_parasitics -placement
}

# the kind of the endpoint's late check: setup, recovery, or none at a
# port or a bound
proc check_kind {pin} {
  set kind none
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set role [[$edges next] role]
      if {$role in {setup recovery}} {
        set kind $role
      }
    }
    $edges finish
  }
  return $kind
}

# late slack of every endpoint
set channel [open $::env(SLACK_OUT) w]
puts $channel "# period [get_property [get_clocks core_clk] period]"
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    puts $channel "[get_full_name $pin] [format %.4f $slack] [check_kind $pin]"
    incr count
  }
}
close $channel
puts "$stage: $count endpoints, worst setup slack [format %.3f [worst_slack -max]] ns"
