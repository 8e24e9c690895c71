set platform $::env(PLATFORM_DIR)
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}

proc read_physical_views {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# The SRAM views exist only at the typical corner. With several corners defined, each is read into its own.
proc read_timing_views {corner {defined 0}} {
  global platform macro_masters
  set tag [dict get {slow SS fast FF} $corner]
  set folder $platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $folder/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $folder/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $folder/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  foreach master $macro_masters {
    lappend files $folder/$master.lib
  }
  foreach file $files {
    if {$defined} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }

  # Clock gates stay LVT when the tree builder or repair sizes them.
  set_dont_use [get_lib_cells {*/ICG*_ASAP7_75t_R */ICG*_ASAP7_75t_SL}]
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # The platform gives M8 and M9 no resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
