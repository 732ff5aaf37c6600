# Static drop of the top's grid at the workload's power, in OpenROAD on the final database
# Read from the environment: DATABASE, LIBERTY (files of the typical corner), SAIF and SCOPE (the workload's
# activity over the flat design), SDC, BLOCK_POWER (instance and mW pairs), VOLTS, M8_M9_RC (ohm per square).

proc fail {message} {
  puts "ERROR $message"
  exit 2
}

if {[catch {
  foreach file $::env(LIBERTY) {
    read_liberty $file
  }
  read_db $::env(DATABASE)
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Activity of the workload window; the stage block's own pins take part, its inside does not
  read_saif -scope $::env(SCOPE) $::env(SAIF)

  # Power of the hardened block and the SRAMs, which have no power of their own in Liberty
  foreach {pattern milliwatts} $::env(BLOCK_POWER) {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
        puts "RESULT block [$inst getName] $milliwatts"
        incr found
      }
    }
    if {$found == 0} {
      error "no instance of $pattern"
    }
  }

  sta::redirect_string_begin
  report_power -digits 6
  puts "RESULT cells [sta::redirect_string_end]"

  # M8 and M9 carry no resistance in the platform; these are the extraction rules' values
  foreach {layer resistance} $::env(M8_M9_RC) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(VOLTS) : 0.0}]
    sta::redirect_string_begin
    analyze_power_grid -net $net
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $text -> drop] &&
        ![regexp {Worst IR drop:\s+([0-9.eE+-]+)\s*V} $text -> drop]} {
      error "no worst drop reported for $net"
    }
    puts "RESULT drop $net $drop"
  }
} message]} {
  fail $message
}
puts "SESSION DONE"
