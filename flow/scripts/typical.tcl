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
set ::clock_tree_built 1
read_constraints
read_spef $flow_dir/6_final.spef
report_worst_slack -max

set limit 60.0
set worst 0.0
set worst_pin ""
set over 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
  } elseif {[regexp {^(SDF|ICG)} [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set pin [get_pins "[$inst getName]/$pin_name"]
  set vertex [lindex [$pin vertices] 0]
  set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  incr count
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set handle [open $report_dir/6_final_clock_slew.rpt w]
puts $handle [format "typical corner: %d clock pins, worst slew %.1f ps at %s, %d above %.0f ps" \
  $count $worst $worst_pin $over $limit]
close $handle
