# Strobe arrival at every register of each lane's strobe tree, and strobe and data arrivals from the lane pins at
# its capture flops, one corner
source [file dirname [info script]]/flat_design.tcl

# Pin transition on which a register's clock pin acts
proc active_transition {pin} {
  foreach roles {{"Reg Clk to Q" "Latch En to Q"} {setup}} {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in $roles} {
        foreach arc [$edge timing_arcs] {
          return [$arc from_edge_name]
        }
      }
    }
  }
  error "no clock arc at [get_full_name $pin]"
}

if {[catch {
  load_flat_design

  foreach lane {0 1 2} {
    set inputs [get_ports "lane${lane}_data* lane${lane}_start"]
    if {[llength $inputs] != 5} {
      error "lane $lane has [llength $inputs] data and start pins"
    }
    set ends [find_timing_paths -from $inputs -path_delay max -group_path_count 1000 -endpoint_path_count 4]
    set data {}
    set strobe {}
    foreach end $ends {
      if {[get_name [get_property $end endpoint_clock]] ne "lane${lane}_strobe"} {
        error "lane $lane data reaches [get_full_name [get_property $end endpoint]] on another clock"
      }
      set points [get_property $end points]
      set flop [get_full_name [get_property $end endpoint]]
      set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      if {![dict exists $data $flop] || $delay > [dict get $data $flop]} {
        dict set data $flop $delay
      }
      dict set strobe $flop [expr {[$end target_clk_delay] * 1e12}]
    }
    if {[dict size $data] == 0} {
      error "no timed path from lane $lane's pins"
    }
    dict for {flop delay} $data {
      puts [format "RESULT flop %d %s %.2f %.2f" $lane $flop [dict get $strobe $flop] $delay]
    }

    # Every sink of the tree
    # A register acts on the strobe's rising or falling edge at the pin, after the inverters on its way, so its
    # insertion counts from that edge.
    set clock [get_clocks lane${lane}_strobe]
    lassign [$clock waveform] rise fall
    set sinks 0
    foreach {edge time} [list rise $rise fall $fall] {
      foreach pin [all_registers -${edge}_clock lane${lane}_strobe -clock_pins] {
        set insertion [expr {[late_arrival $pin [active_transition $pin]] - $time * 1e12}]
        puts [format "RESULT sink %d %s %.2f" $lane [get_full_name $pin] $insertion]
        incr sinks
      }
    }
    if {$sinks == 0} {
      error "no register on lane${lane}_strobe"
    }
  }
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "SESSION DONE"
