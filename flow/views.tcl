# ASAP7 views: technology, cells at three thresholds, the two macros, slow corner

set platform_dir $::env(PLATFORM_DIR)
set macro_masters {fakeregfile_128x64 fakeram_32x46}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}

set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend lib_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro $macro_masters {
  lappend lib_files $platform_dir/lib/NLDM/$macro.lib
}
