# Kit Liberty by corner

# Read the kit's cells at one corner, every Vt that the flow uses, and the
# SRAMs' typical view, which is the only one the platform has
proc read_corner_libraries {corner} {
  set kit_corner [dict get {ss SS ff FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set count 0
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$version.lib*]
      if {[llength $found] != 1} {
        error "expected one $kit_corner Liberty file for $group $flavour, found [llength $found]"
      }
      set library [lindex $found 0]
      if {$group eq "SEQ"} {
        set library [fix_clock_gates $library]
      }
      read_liberty $library
      incr count
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_256x34 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
    incr count
  }
  return $count
}

# Copy a sequential library without the condition on the clock gates'
# enabled falling arc. With scan_en held high, OpenSTA otherwise passes no
# rising clock edge through any gate, and the shift mode loses its registers.
proc fix_clock_gates {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";(?=\n\s*cell_fall)} $text {} text]
  if {$count == 0} {
    error "$path has no clock gate arc to fix"
  }
  set copy $::env(VIEWS_DIR)/work/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}
