source $::env(OUTLINE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($kit(site_width) * $dbu)}]
set row_dbu [expr {round($kit(row_height) * $dbu)}]

# grid region: the partition's core, or the top's own column
set core [$block getCoreArea]
set region_x0 [$core xMin]
set region_y0 [$core yMin]
set region_x1 [$core xMax]
set region_y1 [$core yMax]
if {$level eq "top"} {
  set region_x0 [expr {$region_x1 - round($outline(top_column_width) * $dbu)}]
}
lassign $spare_grid($level) columns rows
set pitch_x [expr {double($region_x1 - $region_x0) / $columns}]
set pitch_y [expr {double($region_y1 - $region_y0) / $rows}]

# keep-outs: every macro and partition with its halo and the clearance
set clearance [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc spare_row_covers {y x0 x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return 1
    }
  }
  return 0
}

# the cluster's rows, bottom up
set cluster_rows {}
foreach line $spare_cluster_rows {
  set cells {}
  foreach {kind count} $line {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $kind
    }
  }
  lappend cluster_rows $cells
}
set cluster_width 0
foreach cells $cluster_rows {
  set width 0
  foreach kind $cells {
    incr width [[$db findMaster $spare_master($kind)] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $cluster_rows] * $row_dbu}]

set placed {}
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set center_x [expr {$region_x0 + ($column + 0.5) * $pitch_x}]
    set center_y [expr {$region_y0 + ($row + 0.5) * $pitch_y}]
    set x0 [expr {$region_x0 + round(($center_x - $cluster_width / 2.0 - $region_x0) / $site_dbu) * $site_dbu}]
    set y0 [expr {$region_y0 + round(($center_y - $cluster_height / 2.0 - $region_y0) / $row_dbu) * $row_dbu}]
    set x1 [expr {$x0 + $cluster_width}]
    set y1 [expr {$y0 + $cluster_height}]

    # a point in a keep-out or off the rows gets no cluster
    set clear 1
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        set clear 0
      }
    }
    for {set y $y0} {$clear && $y < $y1} {incr y $row_dbu} {
      set clear [spare_row_covers $y $x0 $x1]
    }
    if {!$clear} {
      incr skipped
      continue
    }

    set cluster spare_x${column}_y${row}
    set y $y0
    foreach cells $cluster_rows {
      set x $x0
      foreach kind $cells {
        set master [$db findMaster $spare_master($kind)]
        if {![info exists kind_count($cluster,$kind)]} {
          set kind_count($cluster,$kind) 0
        }
        set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$kind_count($cluster,$kind)]
        incr kind_count($cluster,$kind)
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        lappend placed $inst
        lappend members($cluster) [list $kind $inst]
      }
      incr y $row_dbu
    }
    lappend clusters [list $cluster [expr {round($center_x)}] [expr {round($center_y)}]]
  }
}
if {[llength $placed] == 0} {
  error "spares: no grid point of $level is clear of the keep-outs"
}

# every input of a spare gate or flop onto the cluster's tie-low cells, a
# few to each; the spare tie-high cell and every output stay free
foreach entry $clusters {
  set cluster [lindex $entry 0]
  set ties {}
  set inputs {}
  foreach member $members($cluster) {
    lassign $member kind inst
    if {$kind eq "tie"} {
      set net [odb::dbNet_create $block [string map {_tie_ _low_} [$inst getName]]]
      $net setSigType SIGNAL
      [$inst findITerm [lindex $kit(tie_low) 1]] connect $net
      lappend ties $net
    } elseif {$kind ne "tiehi"} {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
    }
  }
  if {[llength $inputs] > [llength $ties] * $spare_tie_fanout} {
    error "spares: [llength $inputs] inputs in $cluster, more than its ties may drive"
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index / $spare_tie_fanout}]]
    incr index
  }
}

# Repair and sizing leave the spares alone. The flops stay free, because
# the tree builder stops on a register that it may not touch.
set_dont_touch [get_nets spare_*]
foreach inst $placed {
  if {![string match *_flop_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set report [open $reports/3_place.spares.txt w]
puts $report "spare grid $columns x $rows, pitch [format %.2f [expr {$pitch_x / $dbu}]] x [format %.2f [expr {$pitch_y / $dbu}]] um, [llength $clusters] clusters, $skipped points in keep-outs"
foreach cluster $clusters {
  lassign $cluster name x y
  puts $report "$name [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]"
}
foreach inst $placed {
  incr by_master([[$inst getMaster] getName])
}
foreach master [lsort [array names by_master]] {
  puts $report "$master $by_master($master)"
}
puts $report "spare cells [llength $placed]"
close $report
puts "spares: [llength $placed] cells in [llength $clusters] clusters"
