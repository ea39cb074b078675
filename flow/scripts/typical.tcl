source [file join [file dirname [info script]] load.tcl]

# CLOCK SLEW AT THE TYPICAL CORNER
read_db $flow_dir/6_final.odb
suppress_message STA 1212
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [liberty_file $group $vt TT]
  }
}
foreach sram $::env(SRAMS) {
  read_liberty $kit/lib/$sram.lib
}
read_spef $flow_dir/6_final.spef
set ::clock_tree_built 1
read_constraints

# Sign-off judges the flops' clock pins, and the flow holds the SRAMs' to the
# same limit. Clock gates are listed apart.
set limit 60.0
set groups [dict create flops {0 0.0 {} {}} gates {0 0.0 {} {}} srams {0 0.0 {} {}}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group srams
    set pin_name clk
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    set group flops
    set pin_name CLK
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    set group gates
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  set vertex [lindex [$pin vertices] 0]
  set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  lassign [dict get $groups $group] count worst worst_pin over
  incr count
  if {$slew > $limit} {
    lappend over [format "%.1f %s" $slew [get_full_name $pin]]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  dict set groups $group [list $count $worst $worst_pin $over]
}
set handle [open $report_dir/6_final_clock_slew.rpt w]
puts $handle "typical corner: slack at TT is in 6_final_timing.rpt"
foreach group {flops gates srams} {
  lassign [dict get $groups $group] count worst worst_pin over
  puts $handle [format "typical corner, %s: %d clock pins, worst slew %.1f ps at %s, %d above %.0f ps" \
    $group $count $worst $worst_pin [llength $over] $limit]
  foreach line [lsort -decreasing -real -index 0 $over] {
    puts $handle "  $line"
  }
}
close $handle
