# ============================================================================
# eco_hold_repair.tcl : hold buffers on the swapped routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(QME_ROOT)/flow/eco_procs.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(LAYER_PARASITICS_FILE)

# The extracted wires of the analysis session, so that this database is
# written without passing through the extractor.
read_functional_view $::env(QME_ECO_SPEF)
report_mode "hold session, functional"
report_shift "hold session, shift case values"

# ----------------------------------------------------------------------------
# Hold repair in the functional view and with the shift case values
# ----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }

repair_timing -hold -hold_margin $::env(QME_ECO_HOLD_MARGIN) -verbose
shift_case_values 1
repair_timing -hold -hold_margin $::env(QME_ECO_HOLD_MARGIN) -verbose
shift_case_values 0

# ----------------------------------------------------------------------------
# Delay cells on the shift paths
# ----------------------------------------------------------------------------
# A delay cell in front of a scan input, scan enable or lockup latch costs no
# function, so shift paths are held to a wider margin than the functional
# ones. A parent that times the block from its views or flat can read hold a
# few picoseconds worse than the block alone.
set scan_margin $::env(QME_ECO_SCAN_HOLD_MARGIN)
set delay_cell [lindex [get_lib_cells */$::env(QME_ECO_SCAN_DELAY_CELL)] 0]
proc insert_eco_delay_cell {cell pin name} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
}
for {set round 0} {$round < 3} {incr round} {
  set pins [scan_hold_pins $scan_margin]
  if {[delay_round shift $pins $round eco_scan_hold_delay [list insert_eco_delay_cell $delay_cell]] == 0} { break }
}
report_mode "after the scan delay cells, functional"
report_shift "after the scan delay cells, shift case values"

# ----------------------------------------------------------------------------
# Legalization and incremental routing
# ----------------------------------------------------------------------------
# New and resized cells are legalized around the others, which stay put.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
    lappend changed $inst
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] cells added or resized for hold"

# New cells keep one site free on each side, so that the pin access of their
# routed neighbours stays as it was.
set padded {}
foreach inst $changed { lappend padded [sta::find_instance [$inst getName]] }
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed lose their wires and are routed again. r08 stopped
# with GRT-0116 on the unchanged routed database, so the new nets are left to
# the detailed router, which sees the real wires.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_iterations 30

# The router stopped on SE pins of untouched scan flops, on scan-enable nets
# of 60 to 90 pins, that it could no longer reach through their old wires
# (DRT-1231). Every scan-enable net and every other net of 40 pins or more
# is therefore routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  set scan_enable 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set scan_enable 1
      break
    }
  }
  if {$scan_enable || [$net getITermCount] + [$net getBTermCount] >= 40} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted scan-enable and large nets removed"

# A pin that still stops the router has its net's wires removed, and the
# router runs again.
for {set attempt 0} {$attempt < 8} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -save_guide_updates -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} { break }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {[llength $pins] == 0 || $attempt == 7} { error "eco: detailed routing failed: $message" }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ ""} $pin]] }
    if {$iterm eq "NULL"} { error "eco: no pin $pin in the database" }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco: routing attempt $attempt stopped at $pin, wires of [$net getName] removed"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
