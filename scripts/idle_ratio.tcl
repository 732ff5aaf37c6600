# Power of one traced window at the typical corner, by group and by instance
source [file dirname [info script]]/flat_design.tcl

if {[catch {
  load_flat_design
  read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
  set annotation [sta::redirect_string_begin]
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    error "no annotation summary"
  }
  puts "RESULT annotated $annotated $missing"

  report_power -format json -digits 6 > $::env(OUT).json
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    puts "RESULT macro [get_full_name $macro]"
  }
  set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
  report_power -instances $leaves -digits 6 > $::env(OUT).instances.txt
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "SESSION DONE"
