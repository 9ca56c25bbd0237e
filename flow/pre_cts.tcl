# ============================================================================
# pre_cts.tcl : macros and clock gates off the clock before the tree is built
# ============================================================================

# The tree builder would give the fakerams a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the net here and
# hung on the register tree once it is built.
set ::qme_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock"
  }
  lappend ::qme_macro_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::qme_macro_clocks] macro clock pins taken off the clock net"

# clock_mux passes clk to the TAP data registers in scan mode only. Left on
# the net, its input becomes a sink that the tree builder delays to balance
# (20 buffers, 340 ps in the first trial), so the data registers ran 600 ps
# behind the engine in shift. The input is taken off and joined to the
# root after the tree is built.
set ::qme_mux_clocks {}
foreach entry $::qme_macro_clocks {
  lassign $entry inst root
  set root_net [[ord::get_db_block] findNet $root]
  foreach iterm [$root_net getITerms] {
    if {[string match "u_clock_mux/*" [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      lappend ::qme_mux_clocks [list $iterm $root]
    }
  }
  break
}
foreach entry $::qme_mux_clocks {
  [lindex $entry 0] disconnect
}
puts "pre_cts: [llength $::qme_mux_clocks] clock mux inputs taken off the clock net"

# Clock gates are taken off the clock net too, so that the tree builder gives
# them neither a gated tree below nor a tree of their own above. Each gate
# is made QME_GATE_MASTER here, and gets one or two leaf buffers below it
# and its place on the register tree once that is built (flow/post_cts.tcl).
if {![info exists ::env(QME_GATE_MASTER)] || $::env(QME_GATE_MASTER) eq ""} {
  error "pre_cts: QME_GATE_MASTER is not set"
}
set gate_master [[ord::get_db] findMaster $::env(QME_GATE_MASTER)]
if {$gate_master eq "NULL"} { error "pre_cts: no master $::env(QME_GATE_MASTER)" }
set ::qme_gate_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "clock gate [$inst getName] has no clock" }
  lappend ::qme_gate_clocks [list $inst [$net getName]]
  $iterm disconnect
  $inst swapMaster $gate_master
}
puts "pre_cts: [llength $::qme_gate_clocks] clock gate clock pins taken off the clock net, gates made $::env(QME_GATE_MASTER)"
