# ASAP7 settings shared by the Yosys and OpenROAD stages

# Kit location
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set liberty_dir $platform_dir/lib/NLDM

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold flavours
# LVT comes first and supplies flops, ties and buffers. SLVT is never read,
# which keeps its share at zero against the 35% cap.
set vt_tags {L R}
set primary_vt L

# Liberty per corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
proc liberty_files {corner} {
    set files {}
    foreach vt $::vt_tags {
        foreach group {AO OA SIMPLE} {
            lappend files $::liberty_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
        }
        lappend files $::liberty_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend files $::liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# Flop mapping
# Every register becomes DFFHQNx1 in LVT so that the scan stage can swap it
# one for one with SDFHx1, which has the same QN output.
set flop_cell DFFHQNx1_ASAP7_75t_$primary_vt
set scan_flop_cell SDFHx1_ASAP7_75t_$primary_vt
set flop_liberty $liberty_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib

# Cells kept out of mapping and repair
# The x1p and xp cells are the platform's own exclusions. DFFHQx4 has no scan
# twin. Scan flops and clock gates only come from the scan stage and the RTL.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFHQNx2_*
    DFFHQNx3_*
    DFFLQ*
    DFFASRHQNx1_*
    DHLx*
    DLLx*
    SDF*
    ICG*
}

# Tie and buffer cells
set tie_high_cell [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low_cell [list TIELOx1_ASAP7_75t_$primary_vt L]
set buffer_cell [list BUFx2_ASAP7_75t_$primary_vt A Y]
set tap_cell TAPCELL_ASAP7_75t_$primary_vt

# Routing layers
# Tiles route signals and power on M1 to M5. Pins on the west and east edges
# sit on M4 and those on the south edge on M3.
set min_signal_layer M2
set max_signal_layer M5
set min_clock_layer M4
set max_clock_layer M5
set horizontal_pin_layer M4
set vertical_pin_layer M3
