source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] liberty_copy.tcl]

# One mode and one corner a session, read as sign-off reads them: parasitics,
# then the SDC with the tree built, then the parasitics again.
set corner $::env(VIEW_CORNER)
set mode $::env(SDC_MODE)
set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF_DIR)
set work $handoff_dir/work
file mkdir $work

# LIBRARIES AND LAYOUT
suppress_message STA 1212
set libraries {}
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set file [liberty_file $group $vt [dict get {slow SS fast FF typical TT} $corner]]
    if {$group eq "SEQ"} {
      set file [file normalize [unconditioned_liberty $file $work/liberty]]
    }
    lappend libraries $file
  }
}
foreach sram $::env(SRAMS) {
  lappend libraries [file normalize $kit/lib/$sram.lib]
}
foreach library $libraries {
  read_liberty $library
}
read_db $source_dir/6_final.odb
read_spef $source_dir/6_final.spef

# CONSTRAINTS AS CLOSED
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $source_dir/6_final.spef

# PORT SLACKS
# The check of the hand-off times its SDC on the netlist and compares.
set handle [open $work/${design}_${mode}_${corner}_ports.txt w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $handle [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $handle
set handle [open $work/${design}_${corner}_libraries.txt w]
puts $handle [join $libraries \n]
close $handle

# REFERENCE ARRIVALS
# A port delay against a reference pin counts from the clock's arrival there,
# the late one for -max and the early one for -min. The written file gives
# that arrival as a number, so that it holds the budgets as closed without
# the helper that chose the pin.
proc reference_arrival {pin clock edge side} {
  set found ""
  dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    lassign $key name key_corner key_edge
    if {$name eq $clock && $key_edge eq $edge} {
      set found [sta::time_sta_ui $seconds]
    }
  }
  if {$found eq ""} {
    error "handoff_sdc: no $side arrival of the $edge edge of $clock at [get_full_name $pin]"
  }
  return $found
}

write_sdc -no_timestamp -digits 6 $work/${design}_${mode}_${corner}_raw.sdc
set handle [open $work/${design}_${mode}_${corner}_raw.sdc]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set written {}
set references {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> direction value before pin after]} {
    if {[regexp -- {-reference_pin} $line]} {
      error "handoff_sdc: unread reference pin in: $line"
    }
    lappend written $line
    continue
  }
  if {![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $before -> clock]} {
    error "handoff_sdc: no clock in: $line"
  }
  set edge [expr {[regexp -- {-clock_fall} $before] ? "fall" : "rise"}]
  set sides {}
  foreach side {min max} {
    if {[regexp -- "-$side\\M" $before]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  foreach side $sides {
    set arrival [reference_arrival [get_pins $pin] $clock $edge $side]
    dict set references "$pin $side" $arrival
    set shifted [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set words [regsub -all -- {-(min|max)\M} $before ""]
    lappend written [string map {"  " " "} "set_${direction}_delay [format %.4f $shifted] $words -$side $after"]
  }
}
if {![dict size $references]} {
  error "handoff_sdc: $::env(SDC_FILE) gave no port a reference pin"
}

# REASONS
# Each exception keeps the reason that the flow's SDC gives it.
set reasons {
  {^set_case_analysis 0 .*scan_en} "Scan shift is off in functional operation."
  {^set_case_analysis 1 .*scan_en} "Scan shift: every flop takes its scan input and every clock gate is open."
  {^set_max_delay .*-ignore_clock_latency} "clk and hclk are asynchronous. Every crossing ends in a two-flop synchronizer or carries data held stable by the request/acknowledge handshake, so the data only needs to arrive within one core period."
  {^set_false_path -hold} "No hold check between asynchronous clocks, whose phase is random."
}
set exceptions {^(set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_disable_timing|set_clock_groups|set_clock_sense|set_sense)\M}

set handle [open $handoff_dir/${design}_${mode}_${corner}.sdc.part w]
puts $handle "# $design, $mode mode, $corner corner, written from the signed-off database"
puts $handle "# Port budgets count from the clock arrival at one register, the late"
puts $handle "# arrival for -max and the early one for -min, as the block was closed:"
dict for {key arrival} $references {
  puts $handle [format "#   %s %s %.4f" {*}$key $arrival]
}
foreach line $written {
  if {[regexp $exceptions $line]} {
    set reason ""
    foreach {pattern text} $reasons {
      if {[regexp -- $pattern $line]} {
        set reason $text
      }
    }
    if {$reason eq ""} {
      error "handoff_sdc: no reason for: $line"
    }
    puts $handle "# $reason"
  }
  puts $handle $line
}
puts $handle "# Timed on chip variation, as the derates above assume"
puts $handle "set_operating_conditions -analysis_type on_chip_variation"
close $handle
file rename -force $handoff_dir/${design}_${mode}_${corner}.sdc.part $handoff_dir/${design}_${mode}_${corner}.sdc
