# Liberty files of one ASAP7 corner, in the versions that the flow reads

proc corner_libraries {library_dir corner} {
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                    OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}_${corner}_nldm_220123.lib] {
      lappend libraries $library_dir/asap7sc7p5t_$name
    }
  }

  # The SRAM Liberty files hold a single typical view, which serves every corner.
  lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeregfile_128x64.lib
  foreach library $libraries {
    if {![file isfile $library]} {
      error "no Liberty file $library"
    }
  }
  return $libraries
}
