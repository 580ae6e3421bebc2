proc fail {message} {
  puts "FAIL constraints dump: $message"
  exit 1
}

foreach path [concat $::env(DUMP_LIBS) $::env(DUMP_NETLIST) $::env(DUMP_SDC)] {
  if {![file readable $path]} {
    fail "missing file $path"
  }
}

foreach lib $::env(DUMP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(DUMP_NETLIST)
if {![link_design $::env(DUMP_TOP)]} {
  fail "$::env(DUMP_NETLIST) does not link"
}

# constraints as the timer holds them, before the clock tree
if {[catch {read_sdc $::env(DUMP_SDC)} message]} {
  fail "$::env(DUMP_SDC): $message"
}
write_sdc -no_timestamp -digits 4 $::env(DUMP_OUT)
