# ASAP7 views: technology, cells at three thresholds, the two macros, slow corner

set platform_dir $::env(PLATFORM_DIR)
set macro_masters {fakeregfile_128x64 fakeram_32x46}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The ring macro's abstract runs its M4 supply stripes up to its signal pins,
# closer than the spacing rule allows; the flow reads a copy whose stripes
# end with the obstruction (flow/trim_macro_lef.py, made by the Makefile).
set trimmed_lef build/views/fakeregfile_128x64.lef
if {![file exists $trimmed_lef]} {
  error "missing $trimmed_lef: make it with flow/trim_macro_lef.py"
}
lappend lef_files $trimmed_lef $platform_dir/lef/fakeram_32x46.lef

set lib_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend lib_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
foreach macro $macro_masters {
  lappend lib_files $platform_dir/lib/NLDM/$macro.lib
}

# Cells that placement, repair and the clock tree leave alone: the weakest
# drives, clock gates, flops without a scan twin, and flops outside LVT
set repair_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQ*
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R *SDF*_ASAP7_75t_SL
}
