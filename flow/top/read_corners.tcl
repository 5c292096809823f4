# Kit and block views at SS and FF in one session, for the top's steps that repair hold

# Corners must be named before the first library is read, so this stands in for
# read_kit.tcl in those steps. The SRAM has a typical view only, which serves both.
set platform $::env(PLATFORM_DIR)
set repair_corners {SS FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TOP_TILE_LEF)

define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner [file join $::env(TOP_TILE_VIEWS) dwh_tile_$corner.lib]
}

# Same cells barred as in read_kit.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
