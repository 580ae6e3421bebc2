proc fail {message} {
  puts "FAIL power analysis: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_files {files} {
  foreach file $files {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

set level [setting POWER_LEVEL]
set corner [setting POWER_CORNER]
set listing [setting POWER_OUT]
set stem [file rootname $listing]

# libraries, layout, constraints
define_corners $corner
set libs [setting POWER_LIBS]
need_files $libs
foreach lib $libs {
  read_liberty -corner $corner $lib
}
need_files [concat [setting POWER_LEFS] [setting POWER_DEF] [setting POWER_SDC] [setting POWER_SPEF]]
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# The top counts the wires behind the partition's outputs, so the
# partition's own output load is set to 0 as in the idle power check.
if {[info exists ::env(POWER_OUTPUT_LOAD)] && $::env(POWER_OUTPUT_LOAD) ne ""} {
  set_load $::env(POWER_OUTPUT_LOAD) [all_outputs]
}

read_spef -corner $corner $::env(POWER_SPEF)

set out [open $listing w]

# cell kinds
set cells [get_cells *]
if {[llength $cells] == 0} {
  fail "no cells in $::env(POWER_DEF)"
}
set rows {}
foreach cell $cells {
  set flags {}
  foreach property {is_buffer is_inverter is_clock_gate is_macro is_sequential} {
    lappend flags [expr {[get_property $cell $property] ? 1 : 0}]
  }
  lappend rows "[get_full_name $cell] [get_property $cell ref_name] [join $flags { }]"
}
write_text $stem.cells.txt "[join $rows \n]\n"
puts $out "CELLS $level $stem.cells.txt"

# worst setup slack at every cell output
set rows {}
foreach pin [get_pins -of_objects $cells -filter "direction==output"] {
  lappend rows "[get_full_name $pin] [get_property $pin slack_max]"
}
write_text $stem.slack.txt "[join $rows \n]\n"
puts $out "SLACK $level $corner $stem.slack.txt"

# The second report holds the data pins of every register (D, SCD, Q, Q_N)
# at zero activity with the duty read from the dump, so that only the clock
# pin's internal power and leakage remain. Reset and scan enable keep their
# dumped values, because a held reset would change the clock pin's power.
set registers [get_cells -filter "is_sequential==1 && is_clock_gate==0 && is_macro==0" *]
set held {}
foreach pin [get_pins -of_objects $registers] {
  if {[lsearch -exact {D SCD Q Q_N} [get_property [get_property $pin liberty_port] name]] >= 0} {
    lappend held $pin
  }
}
if {[llength $registers] == 0 || [llength $held] == 0} {
  fail "no registers or register data pins found"
}

foreach entry [setting POWER_VCDS] {
  lassign [split $entry =] window vcd
  need_files $vcd
  foreach scope [setting POWER_SCOPES] {
    set name $window.[lindex [split $scope /] end]
    unset_power_activity -pins [get_pins -hierarchical *]
    unset_power_activity -input_ports [all_inputs]
    sta::redirect_string_begin
    read_vcd -scope $scope $vcd
    set message [sta::redirect_string_end]
    set report $stem.activity.$name.txt
    write_text $report $message
    report_activity_annotation >> $report
    puts $out "ACTIVITY $level $window $scope $report"

    set report $stem.total.$name.json
    report_power -corner $corner -digits 9 -format json > $report
    puts $out "TOTAL $level $window $scope $report"

    set report $stem.instances.$name.json
    report_power -corner $corner -digits 9 -format json -instances $cells > $report
    puts $out "INSTANCES $level $window $scope $report"

    # one call per tenth of duty, because each call is slow
    array unset by_duty
    foreach pin $held {
      set duty [lindex [get_property $pin activity] 1]
      if {![string is double -strict $duty]} {
        fail "no activity read for [get_full_name $pin]"
      }
      lappend by_duty([format %.1f $duty]) $pin
    }
    foreach duty [array names by_duty] {
      set_power_activity -pins $by_duty($duty) -activity 0 -duty $duty
    }
    set report $stem.clock_pins.$name.json
    report_power -corner $corner -digits 9 -format json -instances $registers > $report
    puts $out "CLOCK_PINS $level $window $scope $report"
  }
}
close $out
