# =============================================================================
# sram_pins.tcl    SRAM pin buffers and the pin parity taps
# =============================================================================

# Each macro's input nets also feed its pin parity tree (u_parity), which
# scan reads. A buffer at a pin takes the pin's tap with it, so that the net
# that reaches the pin, and the buffer, stay observed.
proc parity_taps {iterm net} {
  set prefix "[regsub {u_macro$} [[$iterm getInst] getName] u_parity]/"
  set taps {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && ![[$inst getMaster] isSequential]
        && [string first $prefix [$inst getName]] == 0} {
      lappend taps $load
    }
  }
  return $taps
}

# Clock gate enables that scan observes, each as its GATE pin and the prefix
# of its observers: the bank gates read by their wrapper's parity tree, the
# port, bus and record gates by their own observation flop.
proc enable_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*u_bank)/u_(access|bist)_gate\.u_cell$} $name -> wrapper]} {
      lappend gates [list [$inst findITerm GATE] "$wrapper/u_parity/"]
    } elseif {[regexp {^(u_window|u_regs|u_result)/u_(port|bus|record)_gate\.u_cell$} $name -> unit kind]} {
      lappend gates [list [$inst findITerm GATE] "$unit/u_${kind}_observe/"]
    }
  }
  return $gates
}

# Inputs of observers on a net: parity gates, or an observation flop's D.
proc enable_taps {net prefix} {
  set taps {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [string first $prefix [$inst getName]] != 0} continue
    if {![[$inst getMaster] isSequential] || [[$load getMTerm] getName] eq "D"} {
      lappend taps $load
    }
  }
  return $taps
}

# Every net of the buffer tree that carries the same signal as net.
proc buffer_tree_nets {net buffer_masters} {
  set root $net
  while {1} {
    set driver NULL
    foreach other [$root getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ni $buffer_masters} break
    set root [[$driver findITerm A] getNet]
  }
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] getName] in $buffer_masters} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
      }
    }
  }
  return $nets
}

# Nets that carry a net's value after it through buffers only: the net and
# every buffer output below it. A stuck-at on the net holds all of them, so
# an observer on any of them reads the net.
proc downstream_nets {net buffer_masters} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [[$inst getMaster] getName] in $buffer_masters} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
      }
    }
  }
  return $nets
}

# Observer inputs that read a gate's enable at or after its GATE net
proc gate_enable_taps {iterm prefix buffer_masters} {
  set taps {}
  foreach net [downstream_nets [$iterm getNet] $buffer_masters] {
    lappend taps {*}[enable_taps $net $prefix]
  }
  return $taps
}

# Moves onto each GATE net the observer inputs that read its enable on
# another net of the enable's buffer tree, for every gate that has no
# observer at or after its GATE net. Returns a dict from each GATE iterm
# whose observer moved to the moved inputs.
proc move_enable_taps {buffer_masters} {
  set moved {}
  foreach gate [enable_gates] {
    lassign $gate iterm prefix
    if {[llength [gate_enable_taps $iterm $prefix $buffer_masters]] > 0} continue
    set net [$iterm getNet]
    set after [downstream_nets $net $buffer_masters]
    foreach other [buffer_tree_nets $net $buffer_masters] {
      if {$other in $after} continue
      foreach tap [enable_taps $other $prefix] {
        $tap disconnect
        $tap connect $net
        dict lappend moved $iterm $tap
      }
    }
  }
  return $moved
}

# Gates whose enable has no observer at or after the GATE net
proc missing_enable_taps {} {
  set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                      sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set missing {}
  foreach gate [enable_gates] {
    lassign $gate iterm prefix
    if {[llength [gate_enable_taps $iterm $prefix $buffer_masters]] == 0} {
      lappend missing [pin_name $iterm]
    }
  }
  return $missing
}

proc buffer_sram_pin {iterm dbu} {
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [sta::find_pin [pin_name $load]]
      }
    }
    if {[llength $loads] == 0} { return 0 }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name sram_out -location $location
  } else {
    set loads [list [sta::find_pin [pin_name $iterm]]]
    foreach tap [parity_taps $iterm [$iterm getNet]] {
      lappend loads [sta::find_pin [pin_name $tap]]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name sram_in -location $location
  }
  return 1
}


# Every macro input but the clocks, the bit masks and A_BIST_DIN carries a
# tap on the net that reaches the pin (see trim.tcl). Returns the pins
# without one.
proc missing_parity_taps {} {
  set missing {}
  foreach macro [sram_macros] {
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[string match A_BM* $pin] || [string match A_BIST_BM* $pin] || [string match A_BIST_DIN* $pin]
          || $pin in {A_CLK A_BIST_CLK A_DLY}} continue
      if {[llength [parity_taps $iterm $net]] == 0} {
        lappend missing [pin_name $iterm]
      }
    }
  }
  return $missing
}
