# Power of one level over the busy and idle windows of the workload, with
# its settings in the environment (see checks.mk)

proc fail {message} {
  puts "FAIL idle power: $message"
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

set level [setting POWER_LEVEL]
set corners [setting POWER_CORNERS]
set listing [setting POWER_OUT]
set stem [file rootname $listing]
set extracted [expr {![info exists ::env(POWER_RC)] || $::env(POWER_RC) eq ""}]

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
  set libs [setting POWER_LIBS_$corner]
  need_files $libs
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

# layout
need_files [concat [setting POWER_LEFS] [setting POWER_DEF] [setting POWER_SDC]]
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
set ::clock_tree_built $extracted
read_sdc $::env(POWER_SDC)

# The top counts the wires behind the partition's outputs from its own
# extraction, so the partition's estimated output load is replaced (by 0).
if {[info exists ::env(POWER_OUTPUT_LOAD)] && $::env(POWER_OUTPUT_LOAD) ne ""} {
  set_load $::env(POWER_OUTPUT_LOAD) [all_outputs]
}

set out [open $listing w]

# parasitics
if {$extracted} {
  foreach corner $corners {
    set spef [setting POWER_SPEF_$corner]
    need_files $spef
    read_spef -corner $corner $spef
    set report $stem.parasitics.$corner.txt
    report_parasitic_annotation -report_unannotated > $report
    puts $out "PARASITICS $level $corner $report"
  }
} else {
  need_files $::env(POWER_RC)
  source $::env(POWER_RC)
  foreach key [array names kit_rc typ,*] {
    lassign $kit_rc($key) resistance capacitance
    set_layer_rc -layer [lindex [split $key ,] 1] -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
  estimate_parasitics -placement
  puts $out "ESTIMATE $level placement"
}

# macros, reported one by one and not counted as standard cells
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
    puts $out "MACRO $level [$inst getName] [[$inst getMaster] getName]"
  }
}

# The dump also names the outputs of spare cells, which drive no net, so the
# timer counts them as read but not as annotated.
set spare_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] eq "NULL"} {
      incr spare_outputs
    }
  }
}

# Activities are cleared before each scope is read, so that a pin the dump
# does not name shows as unannotated and not with the previous scope's value.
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
    set file [open $report w]
    puts -nonewline $file $message
    close $file
    report_activity_annotation >> $report
    set file [open $report a]
    puts $file "spare_outputs $spare_outputs"
    close $file
    puts $out "ACTIVITY $level $window $scope $report"

    foreach corner $corners {
      set report $stem.power.$name.$corner.json
      report_power -corner $corner -digits 6 -format json > $report
      puts $out "POWER $level $window $scope $corner $report"
      if {[llength $macros] > 0} {
        set report $stem.macros.$name.$corner.json
        report_power -corner $corner -digits 6 -format json -instances [get_cells $macros] > $report
        puts $out "MACROS $level $window $scope $corner $report"
      }
    }
  }
}
close $out
