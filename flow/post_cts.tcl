# ============================================================================
# post_cts.tcl : macro clocks, constraints and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins onto the nearest leaf of the register tree
# ----------------------------------------------------------------------------
# A leaf is a net of the tree builder's buffers that clocks registers and
# leads back through buffers alone to the macro's own root net, so gated
# branches and the tck tree are never chosen.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_*" [$inst getName]]} { continue }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && [$master isSequential] && ![string match "ICG*" [$master getName]]} {
        lappend registers [$sink getInst]
      }
    }
    if {[llength $registers]} { lappend leaves [list $net [tree_root $net] $registers] }
  }
}

foreach entry $::qme_macro_clocks {
  lassign $entry inst root
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_root registers
    if {$leaf_root ne $root} { continue }
    foreach register $registers {
      set box [$register getBBox]
      set distance [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
        set best_location [$register getLocation]
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root found for [$inst getName]"
  }

  # The macro gets a buffer of its own at the leaf's level, driven from the
  # leaf's parent net. Hung on the leaf itself, the macro pin and its wire
  # slowed the leaf's edge at its registers past the clock slew limit.
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name [string map {/ _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$name]
  set macro_net [odb::dbNet_create $block clk_macro_$name]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation {*}$best_location
  $buffer setPlacementStatus PLACED
  puts "post_cts: [$inst getName] clock on [$buffer getName] beside [$leaf_buffer getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# The clock mux input joins the root net ahead of the tree's first buffer.
foreach entry $::qme_mux_clocks {
  lassign $entry iterm root
  $iterm connect [$block findNet $root]
  puts "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $root"
}

# ----------------------------------------------------------------------------
# Constraints again, now against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(QME_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
repair_timing_helper

# ----------------------------------------------------------------------------
# Shift-mode hold
# ----------------------------------------------------------------------------
# With scan_mode at 0 clock_mux passes tck, so the chain paths into the TAP
# data registers are never timed on clk here. They are repaired with the
# shift mode's case values, which are then set back to the functional ones.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports jtag_trst_n]
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -min
set_case_analysis 0 [get_ports scan_mode]
unset_case_analysis [get_ports jtag_trst_n]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
