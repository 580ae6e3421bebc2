source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/extract.tcl
set stage $::env(TRACE_STAGE)
set endpoints $::env(TRACE_ENDPOINTS)
set out $::env(TRACE_OUT)

load_libraries
read_db $::env(TRACE_DB)

# each stage timed as scripts/slack_correlation.tcl times it: ideal clocks
# before the tree, placement estimates until routed, global routes where
# the stage has them, extraction once routed
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set_wire_values
set parasitics $::env(TRACE_PARASITICS)
switch -glob $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    foreach {layer adjustment} $layer_adjustment(lane) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal $signal_layers(lane) -clock $clock_layers(lane)
    global_route
    estimate_parasitics -global_routing
  }
  extract {
    define_process_corner -ext_model_index 0 rc
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $out.nominal.spef
    scale_spef $out.nominal.spef $out.slow.spef $rc_spread(slow)
    read_spef $out.slow.spef
    file delete $out.nominal.spef $out.slow.spef
  }
  *.spef {
    read_spef $parasitics
  }
  default {
    error "unknown parasitics $parasitics"
  }
}

set block [ord::get_db_block]
set channel [open $out w]
puts $channel "# stage $stage parasitics [file tail $parasitics]"
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  puts $channel "endpoint $endpoint slack [format %.4f [get_property $pin slack_max]]"

  # the worst path as the timer reports it, then the cell, place and routed
  # length of each pin on it
  with_output_to_variable text {report_checks -to $pin -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} -digits 4}
  puts $channel $text
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  foreach ref [get_property $path points] {
    set point [get_property $ref pin]
    set name [get_full_name $point]
    set inst [$block findInst [get_full_name [$point instance]]]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set length -
    set fanout -
    set net_name -
    set db_net [[$block findITerm $name] getNet]
    if {$db_net ne "NULL"} {
      set net_name [$db_net getName]
      set fanout [expr {[llength [$db_net getITerms]] - 1}]
      if {[$db_net getWire] ne "NULL"} {
        set length [format %.2f [expr {[[$db_net getWire] getLength] / 1000.0}]]
      }
    }
    puts $channel "  pin $name cell [[$inst getMaster] getName] at [format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]] arrival [format %.4f [get_property $ref arrival]] net $net_name fanout $fanout routed_um $length"
  }
  puts $channel "  slack [format %.4f [get_property $path slack]]"

  # the launch and capture clock pins, and each buffer on their clock paths
  set start [get_property $path startpoint]
  foreach {role data_pin} [list launch [get_full_name $start] capture $endpoint] {
    set clock_pin [get_full_name [get_pins -of_objects [get_cells -of_objects [get_pins $data_pin]] \
      -filter "direction == input && is_clock"]]
    set arrival_text ""
    catch {set arrival_text [pin_clock_arrival $clock_pin core_clk slow]}
    puts $channel "  $role clock $clock_pin arrival $arrival_text"
    set iterm [$block findITerm $clock_pin]
    set hops 0
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && $hops < 12} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      lassign [$inst getLocation] x y
      set driver_pin "[$inst getName]/[[$driver getMTerm] getName]"
      set driver_arrival ""
      catch {set driver_arrival [pin_clock_arrival $driver_pin core_clk slow]}
      set db_net [$iterm getNet]
      set length -
      if {[$db_net getWire] ne "NULL"} {
        set length [format %.2f [expr {[[$db_net getWire] getLength] / 1000.0}]]
      }
      puts $channel "    driver [$inst getName] cell [[$inst getMaster] getName] at [format %.2f [expr {$x / 1000.0}]] [format %.2f [expr {$y / 1000.0}]] arrival $driver_arrival net [$db_net getName] fanout [expr {[llength [$db_net getITerms]] - 1}] routed_um $length"
      set iterm NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "CLOCK" || ([$input isInputSignal] && [[$input getMTerm] getName] in {A CLK})} {
          set iterm $input
          break
        }
      }
      incr hops
    }
  }
}
close $channel
puts "$stage: traced [llength $endpoints] endpoints"
