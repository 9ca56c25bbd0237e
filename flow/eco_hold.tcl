# ============================================================================
# eco_hold.tcl : timing ECO on the routed database
# ============================================================================

foreach var {QME_ECO_SOURCE QME_ROOT QME_SDC} {
  if {![info exists ::env($var)]} { error "eco: $var is not set" }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(QME_ECO_SOURCE)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Functional constraints against the built tree, extracted
# ----------------------------------------------------------------------------
# The mode's own SDC, with its derates: the routed stage's written SDC has
# none and read 160 ps of setup better than sign-off on r08.
set ::clock_tree_built 1
read_sdc $::env(QME_SDC)
set_propagated_clock [all_clocks]

# extract_parasitics alone left the slow corner with pin loads only (5 fF on
# the clk port net against 32 fF extracted), so the extracted wires are read
# back into each corner.
proc annotate_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_extracted.spef
  write_spef $spef
  foreach corner [sta::scenes] { read_spef -corner $corner $spef }
}
annotate_parasitics

# With scan_mode at 0 clock_mux passes tck, so the paths into the TAP data
# registers are timed on clk only with the shift mode's case values.
proc shift_case_values {on} {
  if {$on} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports jtag_trst_n]
  } else {
    set_case_analysis 0 [get_ports scan_mode]
    unset_case_analysis [get_ports jtag_trst_n]
  }
}

proc report_mode {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Shift runs clk at 10 ns, so only its hold is read here.
proc report_shift {label} {
  shift_case_values 1
  puts "eco: $label"
  report_worst_slack -min
  shift_case_values 0
}

proc worst_hold {} {
  set slack [worst_slack -min]
  shift_case_values 1
  set shift_slack [worst_slack -min]
  shift_case_values 0
  return [expr {min($slack, $shift_slack)}]
}

report_mode "before, functional"
report_shift "before, shift case values"

# The global router tracks the nets of every swapped or added cell. Without
# its incremental mode, a swap crashed OpenROAD in GlobalRouter::addDirtyNet.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }

# ----------------------------------------------------------------------------
# Setup: threshold-voltage swaps only
# ----------------------------------------------------------------------------
# A swap keeps the cell's footprint and pins, so placement and wires stand
# and the GDS is only written again.
repair_timing -setup -setup_margin $::env(QME_ECO_SETUP_MARGIN) -sequence vt_swap -verbose

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added by the setup repair"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  if {$old eq $new} { continue }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco: $name changed footprint from [$old getName] to [$new getName]"
  }
  incr swapped
}
puts "eco: $swapped cells swapped to a faster threshold voltage"
report_mode "after the swaps, functional"

# ----------------------------------------------------------------------------
# Hold: buffers, legalized and routed incrementally, only if needed
# ----------------------------------------------------------------------------
set hold [worst_hold]
puts "eco: worst hold slack [format %.2f $hold] ps, functional and shift case values"
if {$hold < 0} {
  remove_fillers
  foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }

  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  shift_case_values 1
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  shift_case_values 0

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
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # Nets whose pins changed lose their wires and are routed again.
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
    }
  }
}

# r08 stopped here with GRT-0116 on the unchanged routed database. The few
# new nets are left to the detailed router, which sees the real wires.
global_route -end_incremental -allow_congestion -congestion_iterations 30
if {$hold < 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -save_guide_updates -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  annotate_parasitics
}

report_mode "after, functional"
report_shift "after, shift case values"

# ----------------------------------------------------------------------------
# Save as the fill stage of this variant
# ----------------------------------------------------------------------------
write_db $::env(RESULTS_DIR)/6_1_fill.odb
