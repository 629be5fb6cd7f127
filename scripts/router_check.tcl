# =============================================================================
# router_check.tcl    detailed router's own markers on a routed database
# =============================================================================

source flow/hold_wires.tcl

set odb_file $::env(ROUTER_CHECK_ODB)
set out_dir  $::env(ROUTER_CHECK_OUT)
file mkdir $out_dir
set report_file $out_dir/markers.rpt
set shapes_file $out_dir/shapes.txt
file delete -force $report_file $shapes_file

read_db $odb_file
set_thread_count 4

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Routed nets only
# -----------------------------------------------------------------------------

# The first pass of the router routes any net that has no wire before it
# checks, so a net without one would be repaired, not read.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "ROUTER CHECK: $unrouted nets without a wire"
if {$unrouted > 0} {
  error "ROUTER CHECK: $odb_file holds $unrouted nets without a wire"
}

# -----------------------------------------------------------------------------
# Router's first pass
# -----------------------------------------------------------------------------

# drt::check_drc finds none of the markers that a routing session reads on
# the same database, so the check runs the router's first pass instead.
# Iteration 0 is incremental on a routed database: it keeps every net that
# has a wire and only reports. The database is never written.
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $report_file -droute_end_iter 0 -verbose 1

if {![file exists $report_file]} {
  error "ROUTER CHECK: the router wrote no report $report_file"
}

# -----------------------------------------------------------------------------
# Spatial index of instances
# -----------------------------------------------------------------------------

set bin [expr {20 * $dbu}]
set inst_bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend inst_bins $i,$j $inst
    }
  }
}

proc insts_near {x1 y1 x2 y2} {
  global bin inst_bins
  set found [dict create]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {[dict exists $inst_bins $i,$j]} {
        foreach inst [dict get $inst_bins $i,$j] {
          dict set found $inst 1
        }
      }
    }
  }
  return [dict keys $found]
}

# -----------------------------------------------------------------------------
# Shapes beside each marker
# -----------------------------------------------------------------------------

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {box a b c d} {
  lassign $box x1 y1 x2 y2
  expr {$a <= $x2 && $c >= $x1 && $b <= $y2 && $d >= $y1}
}

proc net_class {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return supply
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    return ndr:[$rule getName]
  }
  return [string tolower [$net getSigType]]
}

proc via_boxes {via x y layer_name} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Master coordinates to the die, after dbTransform.
proc placed_box {inst x1 y1 x2 y2} {
  lassign [[$inst getTransform] getOffset] dx dy
  set corners {}
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    switch [$inst getOrient] {
      R0      { lappend corners $x $y }
      R90     { lappend corners [expr {-$y}] $x }
      R180    { lappend corners [expr {-$x}] [expr {-$y}] }
      R270    { lappend corners $y [expr {-$x}] }
      MY      { lappend corners [expr {-$x}] $y }
      MYR90   { lappend corners [expr {-$y}] [expr {-$x}] }
      MX      { lappend corners $x [expr {-$y}] }
      MXR90   { lappend corners $y $x }
    }
  }
  lassign $corners a b c d
  return [list [expr {min($a, $c) + $dx}] [expr {min($b, $d) + $dy}] \
               [expr {max($a, $c) + $dx}] [expr {max($b, $d) + $dy}]]
}

# Every object of one marker source on the marker's layer that touches the
# marker, and the source's own wiring within one minimum width of it, which
# is where the router looks for a shape that it may move.
proc source_shapes {source layer_name touch reach} {
  global block
  set found {}
  if {![regexp {^(\w+):(.+)$} $source - kind name]} {
    error "ROUTER CHECK: marker source $source is not of the form kind:name"
  }
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ROUTER CHECK: marker source $source is not in the database"
    }
    set class [net_class $net]
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach rect [via_boxes $via $x $y $layer_name] {
              if {[overlaps $reach {*}$rect]} {
                lappend found [list special-via [$via getName] {*}$rect]
              }
            }
          } elseif {[[$box getTechLayer] getName] eq $layer_name} {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[overlaps $touch {*}$rect]} {
              lappend found [list special-wire [$box getWireShapeType] {*}$rect]
            }
          }
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach piece [wire_shapes $wire] {
        if {[lindex $piece 0] eq "via"} {
          lassign $piece - via x y
          foreach rect [via_boxes $via $x $y $layer_name] {
            if {[overlaps $reach {*}$rect]} {
              lappend found [list via [$via getName] {*}$rect]
            }
          }
        } else {
          lassign $piece - layer x1 y1 x2 y2
          if {[$layer getName] ne $layer_name} continue
          if {[overlaps $reach $x1 $y1 $x2 $y2]} {
            lappend found [list wire - $x1 $y1 $x2 $y2]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer_name} continue
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[overlaps $touch {*}$rect]} {
            lappend found [list port [$bterm getName] {*}$rect]
          }
        }
      }
    }
    set owners {}
    foreach inst [insts_near {*}$touch] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
          lappend owners $iterm
        }
      }
    }
  } elseif {$kind eq "inst"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ROUTER CHECK: marker source $source is not in the database"
    }
    # The router names an instance for its obstructions, its pins by net.
    set class instance
    set owners {}
    foreach box [[$inst getMaster] getObstructions] {
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      set rect [placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[overlaps $touch {*}$rect]} {
        lappend found [list obstruction [[$inst getMaster] getName] {*}$rect]
      }
    }
  } else {
    error "ROUTER CHECK: marker source $source is of an unknown kind"
  }
  foreach iterm $owners {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] ne $layer_name} continue
      set rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {[overlaps $touch {*}$rect]} {
        lappend found [list pin $pin_name {*}$rect]
      }
    }
  }
  return [list $class $found]
}

# Report read back
set report  [open $report_file r]
set content [read $report]
close $report

set pattern {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
set shapes [open $shapes_file w]
set index 0
foreach {- rule sources x1 y1 x2 y2 layer_name} [regexp -all -inline $pattern $content] {
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$tech_layer getWidth]
  lassign $box bx1 by1 bx2 by2
  set touch [list [expr {$bx1 - 1}] [expr {$by1 - 1}] [expr {$bx2 + 1}] [expr {$by2 + 1}]]
  set reach [list [expr {$bx1 - $width}] [expr {$by1 - $width}] [expr {$bx2 + $width}] [expr {$by2 + $width}]]
  puts $shapes "marker $index $layer_name $x1 $y1 $x2 $y2"
  foreach source [regexp -all -inline {\S+} $sources] {
    lassign [source_shapes $source $layer_name $touch $reach] class found
    if {[llength $found] == 0} {
      puts $shapes "source $index $source $class none - - - - -"
    }
    foreach entry $found {
      lassign $entry kind name a b c d
      puts $shapes "source $index $source $class $kind $name [um $a] [um $b] [um $c] [um $d]"
    }
  }
  incr index
}
close $shapes
puts "ROUTER CHECK: $index markers in $report_file, their shapes in $shapes_file"
