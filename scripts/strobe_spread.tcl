# Strobe and data arrivals from the lane pins at each lane's capture flops, one corner
source [file dirname [info script]]/flat_design.tcl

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
  }
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "SESSION DONE"
