# Kit views at SS and FF in one session, for the steps that repair setup and hold

# The timer takes corners only before the first library is read, so this
# replaces read_kit.tcl in these steps rather than following it.
set platform $::env(PLATFORM_DIR)
set repair_corners {SS FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $family $vt $corner]
    }
  }
}

# Same cells barred as in read_kit.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
