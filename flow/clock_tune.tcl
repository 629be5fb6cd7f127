# =============================================================================
# clock_tune.tcl    clock arrival measures and delay steps
# =============================================================================

# -----------------------------------------------------------------------------
# Arrivals in ns
# -----------------------------------------------------------------------------

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc register_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means $corner] * 1e9}]
}

proc macro_arrival {macro corner} {
  # Arrivals are read from the timing graph, which updates only on a query.
  sta::worst_slack_cmd max
  set times {}
  foreach port {A_CLK A_BIST_CLK} {
    set vertex [lindex [[sta::find_pin [$macro getName]/$port] vertices] 0]
    lappend times [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
  }
  return [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
}

proc sram_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  return $macros
}

# Lead of every SRAM clock pin on the mean register arrival of clk
proc sram_leads {corner} {
  set registers [register_arrival clk $corner]
  set leads {}
  foreach macro [sram_macros] {
    dict set leads [$macro getName] [expr {$registers - [macro_arrival $macro $corner]}]
  }
  return $leads
}

proc report_sram_leads {corner} {
  set leads [sram_leads $corner]
  puts [format "SRAM clock lead at %s, register mean %.3f ns" $corner [register_arrival clk $corner]]
  dict for {name lead} $leads {
    puts [format "  %-48s %6.3f ns" $name $lead]
  }
  set values [dict values $leads]
  puts [format "  %-48s %6.3f to %.3f ns" range [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# -----------------------------------------------------------------------------
# Delay steps
# -----------------------------------------------------------------------------

# Mean lead of the SRAM clock pins less the target
proc sram_lead_excess {target} {
  set values [dict values [sram_leads slow]]
  set mean [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  return [expr {$mean - $target}]
}

# Late arrival of clk over s_axi_aclk at the registers
proc bus_clock_excess {} {
  return [expr {[register_arrival clk slow] - [register_arrival s_axi_aclk slow]}]
}

# One cell ahead of the load pins, placed at the first of them; detailed
# placement legalizes it later. The tool prefixes the name with the loads'
# hierarchy and appends a number, so the new instance is returned.
proc insert_clock_delay {pin_names cell name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach pin_name $pin_names {
    lappend pins [sta::find_pin $pin_name]
  }
  lassign [[$block findITerm [lindex $pin_names 0]] getAvgXY] found x y
  set instance [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
  estimate_parasitics -placement
  return [sta::sta_to_db_inst $instance]
}

# Cells go in ahead of the pins until the excess is within the tolerance,
# largest step first. Steps start from estimates at the slow corner and are
# learned as cells go in. A cell that overshoots is swapped for the smallest step.
proc tune_clock_delay {pin_names excess_command tolerance prefix steps} {
  set excess [{*}$excess_command]
  set count 0
  while {$excess > $tolerance && $count < 40} {
    set chosen ""
    dict for {cell step} $steps {
      if {$step <= $excess + $tolerance} {
        set chosen $cell
        break
      }
    }
    # Below the smallest step, that cell still goes in where it brings the
    # mean closer to the target.
    if {$chosen eq ""} {
      set smallest [lindex [lsort -real -stride 2 -index 1 $steps] 0]
      if {[dict get $steps $smallest] >= 2 * $excess} break
      set chosen $smallest
    }
    set instance [insert_clock_delay $pin_names $chosen ${prefix}_$count]
    incr count
    set after [{*}$excess_command]
    dict set steps $chosen [expr {$excess - $after}]
    set smallest [lindex [lsort -real -stride 2 -index 1 $steps] 0]
    if {$after < -$excess && $chosen ne $smallest} {
      $instance swapMaster [[ord::get_db] findMaster $smallest]
      estimate_parasitics -placement
      set after [{*}$excess_command]
    }
    puts [format "%s: %s, excess %.3f ns" [$instance getName] [[$instance getMaster] getName] $after]
    set excess $after
    if {$excess < -$tolerance} break
  }
  return $excess
}

# Arrival of one macro behind the latest, at the slow corner
proc macro_lag {name latest} {
  return [expr {$latest - [macro_arrival [[ord::get_db_block] findInst $name] slow]}]
}

# The leaf size hardly moves a macro's arrival, because a larger leaf loads
# the long branch wire as much as it speeds up the pins. Early macros get
# small buffers ahead of their leaf instead, which drive only a short wire.
proc balance_sram_leaves {leaves tolerance} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 2} {incr pass} {
    set arrivals [dict create]
    dict for {name leaf} $leaves {
      dict set arrivals $name [macro_arrival [$block findInst $name] slow]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    puts [format "SRAM leaf pass %d: spread %.3f ns" $pass $spread]
    if {$spread <= $tolerance} break
    dict for {name leaf} $leaves {
      tune_clock_delay [list [$leaf getName]/A] [list macro_lag $name $latest] [expr {$tolerance / 2}] \
        sram_trim {sg13g2_buf_2 0.05 sg13g2_buf_1 0.045}
    }
  }
}

# -----------------------------------------------------------------------------
# Cell sizes on each macro's branch
# -----------------------------------------------------------------------------

# The buffers of a macro's own branch, from its clock pin up to the first
# cell that is not the branch's own.
proc branch_cells {macro} {
  set cells {}
  set net [[$macro findITerm A_CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *sram_*  [$driver getName]]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# A buffer ahead of a leaf moves a macro by about 0.1 ns, as wide as the
# window. The sizes of the leaf and of the buffers ahead of it move it by 10
# to 40 ps, and since a swap keeps every net, each candidate is timed on the
# extracted parasitics. Each macro outside 0.91 to 0.99 ns takes, up to three
# times, the swap that brings it nearest to 0.95 ns. Returns the swapped cells.
proc trim_sram_leads {} {
  set db [ord::get_db]
  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
  set swapped {}
  foreach macro [sram_macros] {
    set name [$macro getName]
    set lead [dict get [sram_leads slow] $name]
    set now $lead
    for {set pass 0} {$pass < 3 && ($now < 0.91 || $now > 0.99)} {incr pass} {
      set best_cell ""
      set best_size ""
      set best_error [expr {abs($now - 0.95)}]
      foreach cell [branch_cells $macro] {
        set original [$cell getMaster]
        foreach size $sizes {
          $cell swapMaster [$db findMaster $size]
          set error [expr {abs([dict get [sram_leads slow] $name] - 0.95)}]
          if {$error < $best_error} {
            set best_error $error
            set best_cell $cell
            set best_size $size
          }
        }
        $cell swapMaster $original
      }
      if {$best_cell eq ""} break
      $best_cell swapMaster [$db findMaster $best_size]
      lappend swapped $best_cell
      set now [dict get [sram_leads slow] $name]
      puts [format "SRAM TRIM %s: %s to %s, lead %.3f ns" $name [$best_cell getName] $best_size $now]
    }
    if {$now != $lead} {
      puts [format "SRAM TRIM %s: lead %.3f ns, now %.3f ns" $name $lead $now]
    }
  }
  return $swapped
}
