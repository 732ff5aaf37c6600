# Worst slack at each lane, stream and AXI4-Lite port of the top, in one corner, either through its Liberty model
# (SOURCE=model: LIBERTY, WRAPPER) or on the flat routed netlists (SOURCE=flat: see flat_design.tcl), against the
# hand-off constraints in SDC, which set no derate.
source [file dirname [info script]]/flat_design.tcl

set port_patterns {lane*_data* lane*_start m_axis_* s_axil_*}
set macro_cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

proc load_model {} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  foreach file [corner_liberty_files $platform_dir $::env(CORNER)] {
    read_liberty $file
  }
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design grenadier_model
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# The hand-off constraints drive every input through a cell, whose delay depends on what it sees: a routed net in
# the flat netlists, a lumped pin capacitance in the model. Each input keeps that cell's transition without its
# delay, as when the model was written, so that the slacks differ by the arcs alone.
proc drop_driver_delays {} {
  set transitions {}
  foreach port [all_inputs] {
    foreach side {min max} {
      foreach edge {rise fall} {
        dict set transitions $port $side $edge [get_property $port slew_${side}_$edge]
      }
    }
  }
  # A null cell removes the driving cell
  array set no_flags {}
  set both_edges [sta::parse_rise_fall_flags no_flags]
  set both_sides [sta::parse_min_max_all_flags no_flags]
  dict for {port values} $transitions {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL $both_edges $both_sides
    dict for {side edges} $values {
      dict for {edge transition} $edges {
        set_input_transition -$edge -$side $transition $port
      }
    }
  }
}

proc picoseconds {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Whether a path passes a pin of an SRAM macro
proc through_macro {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[[[$pin instance] cell] name] in $::macro_cells} {
      return 1
    }
  }
  return 0
}

# One RESULT line for each check, data transition at the port and clock edge, with the worst slack. The arc is the
# check's margin at an input, and the delay from the clock at the clock pin at an output.
proc report_port {port} {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set found {}
  foreach side {max min} {
    foreach transition {rise fall} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -path_delay $side -${transition}_from $port -group_path_count 100 \
          -endpoint_path_count 4]
      } else {
        set ends [find_timing_paths -path_delay $side -${transition}_to $port -group_path_count 100 \
          -endpoint_path_count 4]
      }
      foreach path_end $ends {
        set edge [$path_end target_clk_edge]
        set key [list $side $transition [get_name [$edge clock]] [$edge transition]]
        set slack [picoseconds [$path_end slack]]
        if {[dict exists $found $key] && [lindex [dict get $found $key] 0] <= $slack} {
          continue
        }
        if {$direction eq "input"} {
          set arc [picoseconds [$path_end margin]]
        } else {
          set arc [picoseconds [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]]
        }
        dict set found $key [list $slack $arc [through_macro $path_end]]
      }
    }
  }
  # Unread inputs and constant outputs have no path
  if {[dict size $found] == 0} {
    puts "RESULT $name $direction none"
  }
  dict for {key values} $found {
    puts "RESULT $name $direction $key $values"
  }
}

if {[catch {
  if {$::env(SOURCE) eq "model"} {
    load_model
  } else {
    load_flat_design
  }
  drop_driver_delays
  set ports [get_ports $port_patterns]
  puts "PORTS [llength $ports]"
  foreach port $ports {
    report_port $port
  }
} message]} {
  puts "ERROR $message"
  exit 2
}
puts "SESSION DONE"
