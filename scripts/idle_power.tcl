# Standard-cell power of one level over the windows of the workload, from
# the placed layout with wires estimated from placement (no extraction).
# Environment: POWER_LEVEL (lane or top), POWER_DEF, POWER_SDC, POWER_LEFS,
# POWER_LIBS, POWER_RC (the kit's rc.tcl), POWER_VCDS (window=file ...),
# POWER_SCOPES (scopes in the dump), POWER_OUT

foreach name {POWER_LEVEL POWER_DEF POWER_SDC POWER_LEFS POWER_LIBS POWER_RC POWER_VCDS POWER_SCOPES POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL idle power: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(POWER_DEF) $::env(POWER_SDC) $::env(POWER_LEFS) $::env(POWER_LIBS) $::env(POWER_RC)] {
  if {![file exists $file]} {
    puts "FAIL idle power: $file is missing"
    exit 1
  }
}

# design
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# wires from placement, typical corner
source $::env(POWER_RC)
foreach key [array names kit_rc typ,*] {
  lassign $kit_rc($key) resistance capacitance
  set_layer_rc -layer [lindex [split $key ,] 1] -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

# one report for each window and scope
set out [open $::env(POWER_OUT) w]
foreach entry $::env(POWER_VCDS) {
  lassign [split $entry =] window vcd
  if {![file exists $vcd]} {
    puts "FAIL idle power: $vcd is missing"
    exit 1
  }
  foreach scope $::env(POWER_SCOPES) {
    read_vcd -scope $scope $vcd
    set report [file rootname $::env(POWER_OUT)].$window.[string map {/ .} $scope].txt
    report_power -digits 6 > $report
    puts $out "POWER $::env(POWER_LEVEL) $window $scope $report"
  }
}
close $out
