source [file join [file dirname [info script]] load.tcl]

# PORT ARCS, LIBERTY MODEL AGAINST THE ROUTED DATABASE
# One corner a session, like the model. The block is timed with the SDC as it
# was closed (BUFx2 at every input, clk included, 4 fF, 5% OCV) and scan_en
# at 0.
set corner $::env(VIEW_CORNER)
set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF_DIR)
set corner_tag [dict get {slow SS fast FF} $corner]
set load_ff 4.0

read_db $source_dir/6_final.odb
suppress_message STA 1212
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [liberty_file $group $vt $corner_tag]
  }
}
foreach sram $::env(SRAMS) {
  read_liberty $kit/lib/$sram.lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $source_dir/6_final.spef
# clk and hclk share no period, which every path search reports again.
suppress_message STA 1010

# MODEL FIGURES
# Setup and hold are scalars. Clock-to-output is a table over the load, read
# at load_ff. Each figure is the worst of rise and fall.
proc interpolate {axis values load} {
  set last [expr {[llength $axis] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $axis [expr {$i + 1}]] < $load} {incr i} {}
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set handle [open $handoff_dir/${design}_$corner.lib]
set liberty [read $handle]
close $handle
set model {}
foreach chunk [lrange [split [string map [list "pin(\"" \x01] $liberty] \x01] 1 end] {
  set pin_name [string range $chunk 0 [expr {[string first "\"" $chunk] - 1}]]
  foreach timing [lrange [split [string map [list "timing()" \x02] $chunk] \x02] 1 end] {
    if {![regexp {related_pin : "[^"]+";\s*timing_type : (\w+)} $timing -> type]} continue
    set figures {}
    if {$type eq "rising_edge"} {
      foreach {-> axis values} [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $timing] {
        lappend figures [interpolate [split [string map {" " ""} $axis] ,] [split $values ,] $::load_ff]
      }
    } else {
      foreach {-> value} [regexp -all -inline {(?:rise|fall)_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $timing] {
        lappend figures $value
      }
    }
    if {[dict exists $model $pin_name $type]} {
      lappend figures [dict get $model $pin_name $type]
    }
    if {[llength $figures]} {
      dict set model $pin_name $type [tcl::mathfunc::max {*}$figures]
    }
  }
}

# BLOCK FIGURES
# The same quantities as the model takes them from its paths: setup is the
# data delay from the port less the capture clock latency plus the setup time,
# hold the latency less the data delay plus the hold time, and clock-to-output
# the arrival at the port after the clock edge at the clk pin.
proc touches_macro {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return 0
  }
  return [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
}

proc input_figure {ports min_max} {
  set worst ""
  foreach port $ports {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $min_max] {
        if {!([$path_end is_check] || [$path_end is_gated_clock])} continue
        set start [[$path_end path] start_path]
        set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
        set latency [$path_end target_clk_delay]
        set figure [expr {$min_max eq "max" ? $data - $latency + [$path_end margin] : $latency - $data + [$path_end margin]}]
        set figure [sta::time_sta_ui $figure]
        if {$worst eq "" || $figure > [dict get $worst figure]} {
          set worst [dict create figure $figure slack [sta::time_sta_ui [$path_end slack]] \
            clock [get_name [$path_end target_clk]] estimate [touches_macro [$path_end pin]] \
            port [get_full_name $port]]
        }
      }
    }
  }
  return $worst
}

proc output_figure {ports min_max} {
  set worst ""
  foreach port $ports {
    foreach path_end [find_timing_paths -to $port -path_delay $min_max] {
      if {![$path_end is_output_delay]} continue
      set start [[$path_end path] start_path]
      set figure [sta::time_sta_ui [$path_end data_arrival_time]]
      if {$worst eq "" || ($min_max eq "max" ? $figure > [dict get $worst figure] : $figure < [dict get $worst figure])} {
        set worst [dict create figure $figure slack [sta::time_sta_ui [$path_end slack]] \
          clock [get_name [$path_end target_clk]] estimate [touches_macro [$start pin]] \
          port [get_full_name $port]]
      }
    }
  }
  return $worst
}

# REPORT
set rows {}
foreach name $::env(HANDOFF_ARC_PORTS) {
  set ports [get_ports $name]
  if {![llength $ports]} {
    error "handoff_arcs: no port $name"
  }
  set model_names [lmap port $ports {get_full_name $port}]
  set direction [get_property [lindex $ports 0] direction]
  if {$direction eq "input"} {
    set arcs {setup max setup_rising hold min hold_rising}
  } else {
    set arcs {clock-to-output max rising_edge "clock-to-output min" min ""}
  }
  foreach {arc min_max type} $arcs {
    if {$direction eq "input"} {
      set block [input_figure $ports $min_max]
    } else {
      set block [output_figure $ports $min_max]
    }
    if {$block eq ""} {
      error "handoff_arcs: no $arc path at $name"
    }
    set model_figure ""
    if {$type ne ""} {
      foreach model_name $model_names {
        if {![dict exists $model $model_name $type]} continue
        set value [dict get $model $model_name $type]
        if {$model_figure eq "" || $value > $model_figure} {
          set model_figure $value
        }
      }
      if {$model_figure eq ""} {
        error "handoff_arcs: the $corner model has no $type arc at $name"
      }
    }
    lappend rows [list $name $arc [dict get $block clock] $model_figure [dict get $block figure] \
      [dict get $block slack] [dict get $block estimate] [dict get $block port]]
  }
}

set handle [open $handoff_dir/work/arcs_$corner.txt w]
puts $handle "$corner corner ($corner_tag), functional mode, ps"
puts $handle [format "%-14s %-20s %-5s %8s %8s %8s %8s  %s" port arc clock model block "diff" slack "worst bit"]
set estimates 0
foreach row $rows {
  lassign $row name arc clock model_figure block_figure slack estimate port
  set mark [expr {$estimate ? "*" : ""}]
  incr estimates $estimate
  if {$model_figure eq ""} {
    set model_text "-"
    set difference "-"
  } else {
    set model_text [format %.1f $model_figure]
    set difference [format %+.1f [expr {$block_figure - $model_figure}]]
  }
  puts $handle [format "%-14s %-20s %-5s %8s %8s %8s %8.1f  %s" $name $arc $clock $model_text \
    [format %.1f%s $block_figure $mark] $difference $slack $port]
}
if {$estimates} {
  puts $handle "* the worst path starts or ends at an SRAM, whose view is typical only: an estimate"
}
close $handle
