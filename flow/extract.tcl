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

# parasitics at the kit's nominal rules, spread for the outer corners and
# written as PREFIX.CORNER.spef for every corner of the kit
proc extract_corners {prefix} {
  global kit rc_spread
  define_process_corner -ext_model_index 0 rc
  extract_parasitics -ext_model_file $kit(rcx_rules)
  write_spef $prefix.nominal.spef
  foreach corner $kit(corners) {
    scale_spef $prefix.nominal.spef $prefix.$corner.spef $rc_spread($corner)
  }
  file delete $prefix.nominal.spef
}

# parasitics of the routed layout, read for every scene
proc read_extraction {prefix} {
  global corners kit
  extract_corners $prefix
  foreach corner $corners {
    read_spef -corner $corner $prefix.$corner.spef
    read_spef -corner shift_$corner $prefix.$corner.spef
  }
  foreach corner $kit(corners) {
    file delete $prefix.$corner.spef
  }
}
