# ============================================================================
# views_arcs.tcl : every port's arcs timed with and without derates
# ============================================================================
# Run once for each corner, in a session of its own, after flow/views.tcl has
# written 6_final_view.sdc and the model. scripts/views_liberty.py writes the
# late and early views from the model and these figures.

if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] != 1} {
  error "views_arcs: CORNERS must name one corner"
}
set corner $::env(CORNERS)
set stem $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_view.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Arc figures with and without the derates
# ----------------------------------------------------------------------------
# write_timing_model sets the SDC's set_timing_derate aside, and it gives an
# output its late delay only. Every arc is therefore timed with the derates
# and without them, and the figures without derates must equal the model's
# own, which proves the method. Inputs start at zero with the capturing
# clock, so that no exception between clk and tck applies.
#
# Outputs are timed at the SDC's load only. A set_load given after read_spef
# does not reach the reduced parasitics the same way (lnk_valid[0] read less
# delay at 10 fF than at 4 fF), so no load is changed here.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set loads [dict create]
set sdc [open $::env(RESULTS_DIR)/6_final_view.sdc]
while {[gets $sdc line] >= 0} {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]$} $line -> load name]} { dict set loads $name $load }
}
close $sdc
if {[dict size $loads] == 0} { error "views_arcs: no set_load line in 6_final_view.sdc; its format has changed" }
set figures [open ${stem}_${corner}_arcs.csv w]
puts $figures "port,clock,edge,check,rf,derated,load,ps"

proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

proc time_arcs {figures derated} {
  global inputs outputs loads

  # Setup and hold at each input, the worst over its endpoints
  foreach clock [all_clocks] {
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    set period [$clock period]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach rf {rise fall} {
        set worst [dict create]
        foreach end [find_timing_paths -${rf}_from $port -to $clock -path_delay min_max \
                       -group_path_count 1000 -endpoint_path_count 1] {
          if {[$end is_unconstrained] || [$end is_output_delay]} { continue }
          set edge [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          if {[$end min_max] eq "max"} {
            set key [list $edge setup]
            set value [expr {$data - $latency + [$end margin]}]
          } else {
            set key [list $edge hold]
            set value [expr {$latency - $data + [$end margin]}]
          }

          # A check on the falling edge can come out whole periods away,
          # because the input starts on the rising edge.
          if {$edge eq "fall"} { set value [expr {$value - round($value / $period) * $period}] }
          if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
        }
        dict for {key value} $worst {
          puts $figures [join [list [get_full_name $port] $clock_port {*}$key $rf $derated "" [ps $value]] ,]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }

  # Clock to output, late and early, at the SDC's load
  foreach clock [all_clocks] {
    set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} {
      foreach port $outputs {
        set name [get_full_name $port]
        set load [expr {[dict exists $loads $name] ? [dict get $loads $name] : 0}]
        foreach rf {rise fall} {
          foreach {check delay} {late max early min} {
            foreach end [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay $delay \
                           -unconstrained -group_path_count 1] {
              set value [expr {[$end data_arrival_time] - [$clock time $edge]}]
              puts $figures [join [list $name $clock_port $edge $check $rf $derated $load [ps $value]] ,]
            }
          }
        }
      }
    }
  }
}

time_arcs $figures 1
unset_timing_derate
time_arcs $figures 0
close $figures
puts "views_arcs: ${stem}_${corner}_arcs.csv written"
