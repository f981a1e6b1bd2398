# ASAP7 settings shared by every level

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, fastest last
set vt_flavours {R L}
set vt_names {R RVT L LVT SL SLVT}

# Liberty of one corner (SS, TT or FF) for the flavours given, macros last
proc corner_libs {corner flavours} {
    global lib_dir vt_names
    set files {}
    foreach flavour $flavours {
        set vt [dict get $vt_names $flavour]
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
    return $files
}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef]
set cell_gds [lmap flavour {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_ ${flavour} _220121a.gds }]
set layer_map $platform_dir/KLayout/asap7.lyt
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Cells kept out of the netlist
# DFFHQx4 has no scan twin. Scan flops come only from the scan swap, and clock gates only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*}

# Cells of the layout
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set scan_flop_of {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}
