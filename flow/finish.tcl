source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
set level $::env(LEVEL)

# the whole resistance and capacitance of a SPEF file scaled by one factor
proc scale_spef {source target factor} {
  set input [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\*(CAP|RES|CONN|END)} $line -> section]} {
    } elseif {[regexp {^(\*D_NET \S+ )(\S+)$} $line -> head total]} {
      set line $head[format %.6g [expr {$total * $factor}]]
    } elseif {$section in {CAP RES} && [regexp {^(.*\s)(\S+)$} $line -> head value]
              && [string is double -strict $value]} {
      set line $head[format %.6g [expr {$value * $factor}]]
    }
    puts $output $line
  }
  close $input
  close $output
}

load_stage 5_3_fill
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# the database and DEF first, since extraction drops the router's patches
save_stage 6_final

# parasitics at the kit's nominal rules, spread for the outer corners
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $results/6_final.nominal.spef
foreach corner $kit(corners) {
  scale_spef $results/6_final.nominal.spef $results/6_final.$corner.spef $rc_spread($corner)
}
file delete $results/6_final.nominal.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.$corner.spef
}

report_stage_timing 6_final
report_clock_skew -digits 3 > $reports/6_final.skew.txt
check_antennas -report_file $reports/6_final.antenna.txt
detailed_route -check_only -output_drc $reports/6_final.drc.rpt
