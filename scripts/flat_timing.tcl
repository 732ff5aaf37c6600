# Setup and hold of the flat design in one mode and corner
source [file dirname [info script]]/flat_design.tcl

proc printed {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

proc figure {text} {
  if {![regexp {(-?[0-9.]+(e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
    error "no figure in '$text'"
  }
  return $value
}

if {[catch {
  load_flat_design

  # A latch that borrows time ends at a slack of exactly zero, so only negative slack counts
  foreach {check flag} {setup -max hold -min} {
    set worst [figure [printed "report_worst_slack $flag -digits 2"]]
    set total [figure [printed "report_tns $flag -digits 2"]]
    set failing [llength [find_timing_paths -path_delay [string range $flag 1 end] -slack_max -0.01 \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    puts "RESULT $check $worst $total $failing"
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(PATHS)
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $::env(PATHS)
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "SESSION DONE"
