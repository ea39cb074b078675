# CLOCK GATE ARCS
# The kit's clock gates carry their clock-to-GCLK arcs under the condition
# "(ENA) + (!ENA * SE)", and OpenSTA then passes no clock edge through a gate
# whose ENA or SE is held at 1, which leaves its registers untimed in shift
# mode. Sign-off reads the gates without the condition, and so do the
# sessions that source this file, from a copy in the folder given.
proc unconditioned_liberty {file folder} {
  file mkdir $folder
  set copy $folder/[file tail $file]
  if {[file extension $file] eq ".gz"} {
    set copy $folder/[file rootname [file tail $file]]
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
  if {!$count} {
    error "unconditioned_liberty: no clock gate condition in $file"
  }

  # Sessions run side by side, so the copy takes its name only when complete.
  set handle [open $copy.[pid] w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}
