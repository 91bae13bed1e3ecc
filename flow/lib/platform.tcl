# ============================================================================
# platform.tcl : ASAP7 views, corners and cell choices
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site     asap7sc7p5t

# Corner names as the Liberty files end, with the tag used in file names
set corner_tag {slow SS typical TT fast FF}

# Vt flavours by the letters in cell names and LEF file names
set vt_letter {LVT L RVT R SLVT SL}

# Macro views
set macro_lef(fakeregfile_128x64) $lef_dir/fakeregfile_128x64.lef
set macro_lib(fakeregfile_128x64) $lib_dir/fakeregfile_128x64.lib

proc vt_suffix {vt} {
  return [dict get $::vt_letter $vt]
}

proc cell_lefs {vt_list} {
  set lefs {}
  foreach vt $vt_list {
    lappend lefs $::lef_dir/asap7sc7p5t_28_[vt_suffix $vt]_1x_220121a.lef
  }
  return $lefs
}

proc cell_libs {vt_list corner} {
  set tag [dict get $::corner_tag $corner]
  set libs {}
  foreach vt $vt_list {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz \
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz \
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $::lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  return $libs
}

proc seq_lib {vt corner} {
  return $::lib_dir/asap7sc7p5t_SEQ_${vt}_[dict get $::corner_tag $corner]_nldm_220123.lib
}

# Cells the flow must never pick.  The small xp cells congest M1 and M2, SDF
# and ICG are placed by design only, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Cells by role, in the first Vt named
proc role_cell {role vt} {
  set s [vt_suffix $vt]
  switch $role {
    tap    { return TAPCELL_ASAP7_75t_$s }
    tiehi  { return TIEHIx1_ASAP7_75t_$s }
    tielo  { return TIELOx1_ASAP7_75t_$s }
    buffer { return BUFx2_ASAP7_75t_$s }
  }
  error "unknown cell role $role"
}

# Routing tracks of the kit.  M2 carries seven tracks in every 0.27 um row.
proc make_asap7_tracks {} {
  make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
}

# Layer parasitics from the kit's correlation, M8 and M9 from the
# extraction rules so that grid analysis has a resistance above M7
proc set_asap7_rc {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  set_wire_rc -clock  -resistance 5.13971E-02 -capacitance 1.44549E-01
  foreach via {V1 V2 V3} { set_layer_rc -via $via -resistance 1.72E-02 }
  foreach via {V4 V5}    { set_layer_rc -via $via -resistance 1.18E-02 }
  foreach via {V6 V7}    { set_layer_rc -via $via -resistance 8.20E-03 }
  set_layer_rc -via V8 -resistance 6.30E-03
}
