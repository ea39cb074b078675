source [file join [file dirname [info script]] load.tcl]

# Slow and fast corners from the clock tree on. The SRAMs keep their typical
# view in both, under the derate of the SDC. The kit holds two issues of some
# fast files, and the older one has the same arcs as the slow corner.
proc read_corner_libraries {} {
  global platform kit
  suppress_message STA 1212
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $::env(SYNTH_VT) {
      foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
      }
    }
    foreach sram $::env(SRAMS) {
      read_liberty -corner $corner $kit/lib/$sram.lib
    }
  }
}
