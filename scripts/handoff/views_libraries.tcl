# Cell and memory libraries of one corner

proc read_corner_libraries {lib_dir corner} {
  foreach flavor {LVT RVT SLVT} {
    foreach kind {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${flavor}_${corner}_nldm_*.lib*]]
      if {![llength $found]} {
        error "no $kind $flavor library at $corner in $lib_dir"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty $lib_dir/$memory.lib
  }
}
