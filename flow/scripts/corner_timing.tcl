source [file join [file dirname [info script]] load.tcl]

# TIMING AT ONE CORNER IN ONE MODE
# One corner and one mode a session, read in sign-off's order: the Liberty,
# the database, the parasitics, then the SDC. The SDC's at_mean_arrival picks
# its reference register from the clock arrivals of the corners loaded when it
# is read, so a session with several corners, or one that reads the SDC
# before the parasitics, takes another register than sign-off and reports
# other port slacks (hold at FF +5.5 ps against +5.1 ps on one release
# database). The ECO's margin check and the final timing report are made of
# these sessions.
set stage $::env(TIMING_STAGE)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set name ${stage}_timing_${mode}_$corner

# CLOCK GATE ARCS
# The kit's clock gates carry their clock-to-GCLK arcs under the condition
# "(ENA) + (!ENA * SE)", and OpenSTA then passes no clock edge through a gate
# whose ENA or SE is held at 1, which leaves its registers untimed in shift
# mode. The gates are read without the condition, as sign-off reads them,
# from a copy in the flow folder that each session writes anew.
proc unconditioned_liberty {file} {
  global flow_dir
  set copy $flow_dir/liberty/[file rootname [file tail $file]]
  if {[file extension $file] ne ".gz"} {
    set copy $flow_dir/liberty/[file tail $file]
  }
  file mkdir $flow_dir/liberty
  if {[file extension $file] eq ".gz"} {
    set text [exec gzip -dc $file]
  } else {
    set handle [open $file]
    set text [read $handle]
    close $handle
  }
  # Only the clock-to-GCLK delay arcs lose the condition; the pulse width
  # checks and the power groups keep it.
  set group ""
  set type ""
  set count 0
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\w+) \(.*\) \{} $line -> opened]} {
      set group $opened
      set type ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {$group eq "timing" && [string match combinational* $type]
        && [regexp {^([ \t]*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $line -> indent]} {
      set line $indent
      incr count
    }
    lappend lines $line
  }
  set text [join $lines \n]
  if {!$count} {
    error "corner_timing: no clock gate condition in $file"
  }
  # Sessions of several corners run side by side, so the copy takes its name
  # only when complete.
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

suppress_message STA 1212
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set file [liberty_file $group $vt $corner]
    if {$group eq "SEQ"} {
      set file [unconditioned_liberty $file]
    }
    read_liberty $file
  }
}
foreach sram $::env(SRAMS) {
  read_liberty $kit/lib/$sram.lib
}
read_db $flow_dir/$stage.odb
read_spef $flow_dir/$stage.spef

# The SDC as sign-off reads it in each mode: scan_en is held by case analysis.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model, so the parasitics are read again.
read_spef $flow_dir/$stage.spef

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# CLOCK PIN SLEW
# Sign-off judges the flops' clock pins at TT, and the flow holds the SRAMs'
# to the same limit.
set flop_slew 0.0
set sram_slew 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin_name clk
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    set pin_name CLK
  } else {
    continue
  }
  set vertex [lindex [[get_pins "[$inst getName]/$pin_name"] vertices] 0]
  set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  if {$pin_name eq "clk"} {
    set sram_slew [expr {max($sram_slew, $slew)}]
  } else {
    set flop_slew [expr {max($flop_slew, $slew)}]
  }
}

# Every pin is held to 320 ps, as the Liberty and sign-off hold it.
set_max_transition 320 [current_design]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]

set report $report_dir/$name.rpt
set handle [open $report w]
puts $handle "$stage.odb and $stage.spef, $mode mode at $corner, one corner loaded, SDC read after the parasitics (ps)\n"
puts $handle [format "setup WNS %.1f, TNS %.1f; hold WNS %.1f, TNS %.1f" $setup $setup_tns $hold $hold_tns]
puts $handle [format "worst clock pin slew: flops %.1f, SRAMs %.1f" $flop_slew $sram_slew]
puts $handle "max slew violations: $slew_pins pins, max capacitance violations: $cap_pins pins\n"
close $handle
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# One line for margins.py, which takes a session without it as failed.
set handle [open $report_dir/$name.txt.part w]
puts $handle [format "stage=%s mode=%s corner=%s setup=%.3f hold=%.3f setup_tns=%.3f hold_tns=%.3f flop_clock_slew=%.3f sram_clock_slew=%.3f slew_violations=%d capacitance_violations=%d" \
  $stage $mode $corner $setup $hold $setup_tns $hold_tns $flop_slew $sram_slew $slew_pins $cap_pins]
close $handle
file rename -force $report_dir/$name.txt.part $report_dir/$name.txt
