# Kit libraries of a corner

# Return the RVT and LVT NLDM files of a corner, one of each group
# The kit holds two SIMPLE files at FF, and the flow reads the older, so the older is taken here too.
proc top_kit_libraries {kit} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt [expr {[info exists ::env(PQS_TOP_VTS)] ? $::env(PQS_TOP_VTS) : {RVT LVT}}] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_2*]]
      if {![llength $found]} {
        utl::error FLW 997 "No $group $vt library at $kit"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}
