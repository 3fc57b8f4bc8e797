read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# slow corner
foreach flavor $vt_flavors {
  set tag [expr {$flavor eq "L" ? "LVT" : ($flavor eq "SL" ? "SLVT" : "RVT")}]
  foreach file [glob $lib_dir/asap7sc7p5t_*_${tag}_SS_nldm_2*.lib*] {
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
