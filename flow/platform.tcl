# ============================================================================
# platform.tcl : ASAP7 libraries, layers and corners
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ---------------------------------------------------------------- flavours
# LVT comes first, so it gives the flops, ties and clock buffers.
set flavours     {L R SL}
set flavour_tags {L LVT R RVT SL SLVT}

# ---------------------------------------------------------------- corners
# Each corner lists its cell libraries. The SRAM has one typical view, which
# every corner reads.
set corner_names {slow typical fast}
set corner_codes {slow SS typical TT fast FF}

proc corner_libs {corner} {
  global lib_dir flavours flavour_tags corner_codes
  set code [dict get $corner_codes $corner]
  set libs {}
  foreach flavour $flavours {
    set tag [dict get $flavour_tags $flavour]
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${tag}_${code}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${tag}_${code}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}_${code}_nldm_220123.lib
  }
  return $libs
}

set sram_master  fakeregfile_128x64
set sram_lib     $lib_dir/$sram_master.lib
set sram_lef     $lef_dir/$sram_master.lef

# ---------------------------------------------------------------- physical views
set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach flavour $flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

set site         asap7sc7p5t
set row_height   0.270
set site_width   0.054
set tap_master   TAPCELL_ASAP7_75t_L
set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}

# ---------------------------------------------------------------- cells kept out
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and swap to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
