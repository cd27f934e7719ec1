set platform $::env(FLOW_HOME)/platforms/asap7
set macro_views build/views

proc read_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
  }
}

# Corners are ss and ff. LVT comes first so that it sets the units and is the
# main library, RVT serves port drivers and hold buffers, SLVT critical paths.
proc read_libraries {corners} {
  global platform macro_views
  source $platform/liberty_suppressions.tcl

  # The FF RVT view lacks a few XOR arcs that the SS view has, and the macro
  # views share one library name across corners.
  suppress_message STA 1111
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                    OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                    SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $file $vt $tag]
      }
    }
    foreach macro {fakeregfile_128x64 fakeram7_64x28} {
      read_liberty -corner $corner $macro_views/$corner/$macro.lib
    }
  }
}

# After the design is linked or loaded.
proc set_repair_defaults {} {
  global platform

  # Same list as synthesis. Scan flops come in by swap, never by the resizer.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

  # LVT is the main Vt. Timing repair opens SLVT, and hold repair RVT
  # buffers, each for its own step.
  set_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

  # Scan enable and reset reach every flop. A fanout limit makes the resizer
  # build trees for them where the slew limit alone strings buffers in a chain.
  set_max_fanout 24 [current_design]

  # The platform's clock wire estimate is about 51 ohm/um, where M5, which
  # carries the slice's clock, has 19.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
