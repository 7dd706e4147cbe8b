source $::env(FLOW_DIR)/setup.tcl

proc census_fail {message} {
  puts "FAIL $message"
  exit 1
}

# INPUTS
foreach name {CENSUS_DB CENSUS_SPEF CENSUS_PERIOD_NS CENSUS_WINDOW_NS CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    census_fail "$name is not set"
  }
}
set database $::env(CENSUS_DB)
set parasitics $::env(CENSUS_SPEF)
set period $::env(CENSUS_PERIOD_NS)
set window $::env(CENSUS_WINDOW_NS)
set out_dir $::env(CENSUS_OUT)
foreach file [list $database $parasitics] {
  if {![file isfile $file] || [file size $file] == 0} {
    census_fail "$file missing or empty"
  }
}
if {![string is double -strict $period] || $period <= 0} {
  census_fail "period $period is not a period in nanoseconds"
}
file mkdir $out_dir

# DATABASE, CONSTRAINTS AND PARASITICS
# Setup is judged at the slow corner alone. The level settings give the
# layout's own period, so the period of the census replaces it before the
# constraints are read.
set kit_corners {slow}
set ::env(CORE_PERIOD_NS) $period
set ::clock_tree_built 1
flow_read_timing
read_db $database
flow_read_constraints {func}
set_propagated_clock [all_clocks]
read_spef -corner func_slow $parasitics
if {[get_property [get_clocks clk] period] != $period} {
  census_fail "clk has period [get_property [get_clocks clk] period], not $period"
}

tee -quiet -variable text {report_worst_slack -max -digits 4}
set worst [lindex $text end]
if {![string is double -strict $worst]} {
  census_fail "no worst setup slack: $text"
}
puts [format "census: clk period %.3f ns, worst setup slack %.4f ns" $period $worst]

# ENDPOINTS NEAR THE WORST
# One path to each endpoint of clk whose slack lies within the window of the
# worst, with the cells on its data path, for the grouping.
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[lindex $cells end] ne $master} {
      lappend cells $master
    }
  }
  return $cells
}

set limit [expr {$worst + $window}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $limit]
set table [open $out_dir/endpoints.tsv w]
puts $table "slack\tcheck\tstartpoint\tstart_cell\tendpoint\tend_cell\tlaunch_arrival\tcapture_arrival\tdata_arrival\tcells"
set count 0
foreach path_end $ends {
  set capture [get_property $path_end endpoint_clock]
  if {$capture eq "" || [get_name $capture] ne "clk"} {
    continue
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_cell [expr {[get_property $start is_port] ? "port" : [get_property [get_cells -of_objects $start] ref_name]}]
  set end_cell [expr {[get_property $end is_port] ? "port" : [get_property [get_cells -of_objects $end] ref_name]}]
  set check [expr {[regexp {RESET_B$|SET_B$} [get_full_name $end]] ? "recovery" : "setup"}]
  set points [get_property $path_end points]
  set launch_arrival [get_property [lindex $points 0] arrival]
  set data_arrival [get_property [lindex $points end] arrival]
  set capture_arrival [get_property $path_end endpoint_clock_pin]
  set capture_arrival [expr {$capture_arrival eq "" ? "" : [get_property $capture_arrival arrival_max_rise]}]
  puts $table [join [list [format %.4f [get_property $path_end slack]] $check [get_full_name $start] $start_cell \
    [get_full_name $end] $end_cell [format %.4f $launch_arrival] $capture_arrival [format %.4f $data_arrival] \
    [join [path_cells $path_end] ,]] \t]
  incr count
}
close $table
puts "census: $count clk endpoints within $window ns of the worst, in $out_dir/endpoints.tsv"
if {$count == 0} {
  census_fail "no clk endpoint within $window ns of the worst"
}

# MACRO CLOCK LEAD
# Clock arrival at each macro's A_CLK and at the registers that capture its
# read data, found from the read data pins forward.
set block [ord::get_db_block]
set macro_clock_pin [lindex $cts_macro_clock_pins 0]
set lead [open $out_dir/macro_lead.tsv w]
puts $lead "macro\tread_paths\tread_paths_with_logic\tclock_arrival\tcapture_registers\tcapture_min\tcapture_mean\tcapture_max\tlead_mean\tworst_read_slack\tworst_read_endpoint\tworst_read_cells"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_arrival [get_property [get_pins $name/$macro_clock_pin] arrival_max_rise]
  set captures {}
  foreach pin [get_fanout -endpoints_only -from [get_pins $name/A_DOUT*]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell] {
      if {[get_property $clock_pin is_register_clock]} {
        lappend captures [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  if {[llength $captures] == 0} {
    census_fail "no register captures the read data of $name"
  }
  set captures [lsort -real $captures]
  set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
  # Every read path from the macro, checked for logic ahead of its first register
  set reads [find_timing_paths -path_delay max -from [get_pins $name/$macro_clock_pin] -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set with_logic 0
  foreach path_end $reads {
    foreach master [lrange [path_cells $path_end] 1 end-1] {
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        incr with_logic
        puts "census: logic $master on the read path $name to [get_full_name [get_property $path_end endpoint]]"
        break
      }
    }
  }
  set read [lindex $reads 0]
  puts $lead [join [list $name [llength $reads] $with_logic [format %.4f $clock_arrival] [llength $captures] [format %.4f [lindex $captures 0]] \
    [format %.4f $mean] [format %.4f [lindex $captures end]] [format %.4f [expr {$mean - $clock_arrival}]] \
    [format %.4f [get_property $read slack]] [get_full_name [get_property $read endpoint]] [join [path_cells $read] ,]] \t]
}
close $lead
puts "census: macro clock lead in $out_dir/macro_lead.tsv"

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 4 > $out_dir/worst_paths.rpt
puts "census: finished"
