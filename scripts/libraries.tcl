# Kit Liberty files of one corner (SS, TT or FF), every threshold flavour, and the memories

# The fast SIMPLE RVT library ships a second, newer release: keep the
# platform's own dates.
proc corner_liberty_files {platform_dir corner} {
  set files {}
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[12\]*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $flavor $corner library, found [llength $found]"
      }
      lappend files {*}$found
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}
