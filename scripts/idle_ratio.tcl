# Power of one traced window at one corner, by group and by instance
source [file dirname [info script]]/flat_design.tcl

if {[catch {
  load_flat_design

  # Port drivers and loads of the constraints, without their clocks
  # A defined clock gives every pin of its network the clock's own activity in place of the trace's, so a stopped
  # strobe would count as running. Sign-off's power run reads no clocks either.
  if {[llength [all_clocks]] > 0} {
    error "clocks are defined"
  }
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
  read_saif -scope $::env(SCOPE) $::env(ACTIVITY)

  # Annotated pins by level
  # Every connected pin of a leaf cell counts, clock pins included, so a stopped or gated clock is seen.
  set counts [dict create]
  foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set level [file dirname $name]
    if {$level eq "."} {
      set level top
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[$pin net] eq "NULL"} {
        continue
      }
      dict incr counts "$level total"
      if {[lindex [get_property $pin activity] 2] eq "saif"} {
        dict incr counts "$level annotated"
      }
    }
  }
  foreach key [lsort [dict keys $counts "* total"]] {
    set level [lindex $key 0]
    set annotated [expr {[dict exists $counts "$level annotated"] ? [dict get $counts "$level annotated"] : 0}]
    puts "RESULT annotated $level $annotated [dict get $counts $key]"
  }

  # Ports and root clock gates that tell the run's state
  foreach name $::env(PROBES) {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "no port $name"
    }
    puts "RESULT port $name [get_property $port activity]"
  }
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins -quiet [get_full_name $gate]/GCLK]
    if {[llength $pin] != 1} {
      error "no GCLK pin on [get_full_name $gate]"
    }
    puts "RESULT gate [string map {\\ {}} [get_full_name $gate]] [get_property $pin activity]"
  }

  # Clock gates ahead of each stage copy's clock pin
  foreach path $::env(BLOCK_PATHS) {
    set pin [get_pins -quiet $path/core_clk]
    if {[llength $pin] != 1} {
      error "no pin $path/core_clk"
    }
    set gates {}
    foreach cell [get_fanin -to $pin -flat -only_cells] {
      if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates [string map {\\ {}} [get_full_name $cell]]
      }
    }
    if {[llength $gates] == 0} {
      error "no clock gate ahead of $path/core_clk"
    }
    puts "RESULT root $path [lsort $gates]"
  }

  report_power -format json -digits 6 > $::env(OUT).json
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    puts "RESULT macro [string map {\\ {}} [get_full_name $macro]] [get_property $macro ref_name]"
  }
  set leaves [get_cells -hierarchical -filter "is_hierarchical == 0"]
  report_power -instances $leaves -digits 6 > $::env(OUT).instances.txt
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "SESSION DONE"
