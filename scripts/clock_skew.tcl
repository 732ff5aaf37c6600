# Core clock arrival at every edge-triggered register of one corner, from the rising edge at its source
source [file dirname [info script]]/flat_design.tcl

if {[catch {
  load_flat_design

  set clock [get_clocks core_clk]
  if {$clock eq ""} {
    error "no clock core_clk"
  }

  # registers by level
  set groups [dict create all {} top {}]
  set registers [all_registers -edge_triggered -clock core_clk -clock_pins]
  if {[llength $registers] == 0} {
    error "no register on core_clk"
  }
  set listing [open $::env(ARRIVALS) w]
  foreach pin $registers {
    set insertion [late_arrival $pin rise]
    set name [get_full_name $pin]
    puts $listing [format "%s %.2f" $name $insertion]
    dict lappend groups all $insertion
    set level top
    foreach path $::env(BLOCK_PATHS) {
      if {[string match $path/* $name]} {
        set level $path
      }
    }
    dict lappend groups $level $insertion
  }
  close $listing

  dict for {group values} $groups {
    if {[llength $values] == 0} {
      continue
    }
    lassign [summary $values] low mean high
    puts [format "RESULT %s %d %.2f %.2f %.2f" $group [llength $values] $low $mean $high]
  }
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "SESSION DONE"
