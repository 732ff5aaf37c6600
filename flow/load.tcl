# Libraries, constraints and step databases shared by the implementation steps

set platform_dir $::env(PLATFORM_DIR)
set level_dir $::env(LEVEL_DIR)
set step $::env(STEP)
set previous_step [expr {[info exists ::env(PREVIOUS_STEP)] ? $::env(PREVIOUS_STEP) : ""}]
source $::env(SETTINGS)

# Slow corner views
set threshold_flavors {LVT RVT SLVT}
set cell_groups {AO INVBUF OA SEQ SIMPLE}
set liberty_files {}
foreach flavor $threshold_flavors {
  foreach group $cell_groups {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  lappend liberty_files $platform_dir/lib/NLDM/$macro.lib
}
if {[info exists ::env(EXTRA_LIBERTY)]} {
  lappend liberty_files {*}$::env(EXTRA_LIBERTY)
}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  lappend lef_files $platform_dir/lef/$macro.lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  lappend lef_files {*}$::env(EXTRA_LEF)
}

# Cells kept out of sizing and repair. SLVT stays barred up to placement, so
# that later timing repair is the only place where it enters the netlist.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

proc step_path {name} {
  return $::level_dir/$name/$name.odb
}

proc read_constraints {} {
  if {![file readable $::env(SDC_FILE)]} {
    error "constraints $::env(SDC_FILE) not readable"
  }
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  # The platform's clock wire estimate is 51 ohm/um, M5 has 19
  set_wire_rc -clock -layer M5
}

proc read_libraries {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc open_previous_step {} {
  set path [step_path $::previous_step]
  if {![file readable $path]} {
    error "database of step $::previous_step not found: $path"
  }
  read_libraries
  read_db $path
  read_constraints
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_step {} {
  file mkdir $::level_dir/$::step
  write_db [step_path $::step]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Instances whose master name matches a glob
proc instances_of {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Exactly one macro of a master whose instance name matches a pattern
proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [instances_of $master_pattern] {
    if {[string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Scan twin of a plain flop, or empty for any other master
proc scan_master_name {master_name} {
  if {[regexp {^DFF([HL])QN(x[123])(_ASAP7_75t_.*)$} $master_name -> edge drive tail]} {
    return "SDF${edge}${drive}${tail}"
  }
  return ""
}

# Reset synchronizer flops stay plain: no scan flop has an asynchronous reset
proc is_reset_synchronizer {inst} {
  foreach pattern $::reset_sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc open_netlist {} {
  read_libraries
  foreach lef $::lef_files {
    read_lef $lef
  }
  if {![file readable $::env(NETLIST)]} {
    error "netlist $::env(NETLIST) not readable"
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
  read_constraints
  set_dont_use $::dont_use_cells
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cell area with every plain flop counted as its scan twin, and
# macro area, of the linked netlist
proc netlist_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    set twin [scan_master_name [$master getName]]
    if {$twin ne "" && ![is_reset_synchronizer $inst]} {
      set master [[ord::get_db] findMaster $twin]
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  return [list $cells $macros]
}

# Round up to a whole number of steps
proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc write_report {name text} {
  file mkdir $::level_dir/reports
  set channel [open $::level_dir/reports/$name w]
  puts $channel $text
  close $channel
  puts $text
}

# Ports of a bus or a single port, in bit order
proc port_names {base} {
  set names {}
  foreach port [get_ports -quiet $base] {
    lappend names [get_name $port]
  }
  if {$names eq ""} {
    error "no port matches $base"
  }
  return [lsort -dictionary -unique $names]
}
