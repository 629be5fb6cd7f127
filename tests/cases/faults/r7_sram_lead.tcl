# =============================================================================
# r7_sram_lead.tcl    deliberate test bug: one macro loses its clock lead
# =============================================================================

# The A_CLK and A_BIST_CLK pins of one north macro move onto the clock net
# of a register beside it, so the macro is clocked with its input registers
# and not 0.9 to 1.0 ns ahead of them (design review R7).
read_db build/flow/6_final.odb
set block [ord::get_db_block]
set macro [$block findInst {u_banks/g_buf\[0\].g_bank\[0\].u_bank/u_macro}]
if {$macro eq "NULL"} { error "macro not found" }

set register_net NULL
foreach inst [$block getInsts] {
  if {[string first {u_banks/g_buf\[0\].g_bank\[0\].u_bank/addr_q} [$inst getName]] == 0} {
    set register_net [[$inst findITerm CLK] getNet]
    break
  }
}
if {$register_net eq "NULL"} { error "no address register of the macro" }

foreach pin {A_CLK A_BIST_CLK} {
  set iterm [$macro findITerm $pin]
  $iterm disconnect
  $iterm connect $register_net
}
write_db build/flow/6_final.odb
