source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
set level $::env(LEVEL)

load_stage 2_floorplan
read_constraints $::env(SDC_FILE)
set_dont_use $kit(dont_use)
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set period [get_property [get_clocks core_clk] period]

# Port registers named here go to the free site nearest their pin and stay
# there, so that the port's wire is the buffer's alone.
set block [ord::get_db_block]
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach {port pattern} $pin_registers($level) {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    error "place: $pattern names [llength $cells] cells, expected one"
  }
  set inst [$block findInst [get_full_name $cells]]
  set width [[$inst getMaster] getWidth]
  set reach [expr {round(100 * [$block getDbUnitsPerMicron])}]
  set taken $blockages
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$other isFixed] && abs([$box xMin] - $pin_x) < $reach && abs([$box yMin] - $pin_y) < $reach} {
      lappend taken $box
    }
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set y [$box yMin]
    set start [expr {max([$box xMin], min($pin_x, [$box xMax] - $width))}]
    foreach keepout $blockages {
      if {$start + $width > [$keepout xMin] && $start < [$keepout xMax] && $y < [$keepout yMax] && $y + [$box dy] > [$keepout yMin]} {
        set east [expr {[$keepout xMax] + $step - 1}]
        set west [expr {[$keepout xMin] - $width}]
        set start [expr {abs($east - $pin_x) < abs($west - $pin_x) ? $east : $west}]
      }
    }
    set start [expr {[$box xMin] + (($start - [$box xMin]) / $step) * $step}]
    set free 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set x [expr {$start + $shift * $step}]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach other $taken {
        if {$x < [$other xMax] && $x + $width > [$other xMin] && $y < [$other yMax] && $y + [$box dy] > [$other yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$free && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $x $y [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "place: no free site for [$inst getName]"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "place: %s at (%.2f, %.2f) um, %.1f um from pin %s" [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance] $port]
}

# a first placement orders the scan chains by location
global_placement -density $place_density($level)
set ::scan_report $reports/scan_chains.rpt
source $::env(FLOW_DIR)/scan_stitch.tcl
check_constrained 3_place

# port buffers, then the timing-driven placement from where the cells stand
buffer_ports
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density($level)

# electrical repair and legal places
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [join $kit(tie_low) /]
repair_tie_fanout -separation 2 [join $kit(tie_high) /]

# spare cells, placed and tied before the cells around them are legalized
source $::env(FLOW_DIR)/spares.tcl
detailed_placement

# setup, to the stage's margin
estimate_parasitics -placement
repair_timing -setup -setup_margin [expr {$setup_margin(place) * $period}]
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros 3_place
check_supplies 3_place

estimate_parasitics -placement
report_design_area > $reports/3_place.area.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/3_place.setup.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/3_place.groups.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/3_place.endpoints.txt
report_tns -digits 3 > $reports/3_place.tns.txt
report_wns -digits 3 >> $reports/3_place.tns.txt
report_worst_slack -max -digits 3 >> $reports/3_place.tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place.electrical.txt
save_stage 3_place
