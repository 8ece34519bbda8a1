set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# TECHNOLOGY
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# STANDARD CELLS
foreach vt {R L SL} {
  dict set cell_lefs $vt $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  dict set ss_libs $vt [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
  dict set ff_libs $vt [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib]
  dict set tt_libs $vt [list \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib]
}

# The platform's list (small drives, scan flops and clock gates), DFFHQx4, which has no scan twin,
# and the flops that no SDFH can replace (falling edge, asynchronous set and reset)
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQ* DFFASRHQN*
}

# MACROS
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef]
set macro_libs [list $lib_dir/fakeregfile_128x64.lib]
