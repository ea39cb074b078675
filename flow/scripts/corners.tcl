source [file join [file dirname [info script]] load.tcl]

# Slow and fast corners from the clock tree on. The SRAMs keep their typical
# view in both, under the derate of the SDC.
proc read_corner_libraries {} {
  global kit
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $::env(SYNTH_VT) {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner [liberty_file $group $vt $tag]
      }
    }
    foreach sram $::env(SRAMS) {
      read_liberty -corner $corner $kit/lib/$sram.lib
    }
  }
}
