# ============================================================================
# timer_liberty.tcl
# Kit Liberty for the open timer, clock gate mended
# ============================================================================

# The kit's clock gate gives its falling-only arc CLK to GCLK the condition
# (ENA) + (!ENA * SE), and with scan_en held at 1 that condition disables
# the default arc as well, so a gate held open passes no rising edge. The
# condition is dropped from a copy, as sign-off does. Other files are read
# as they are.
proc timer_liberty {libs work_dir} {
  set read {}
  foreach lib $libs {
    if {[file extension $lib] ne ".lib"} {
      lappend read $lib
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      lappend read $lib
      continue
    }
    file mkdir $work_dir
    set copy $work_dir/[file tail $lib]
    set part $copy.[pid].part
    set handle [open $part w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $part $copy
    lappend read $copy
  }
  return $read
}
