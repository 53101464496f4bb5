# =============================================================================
# platform.tcl : ASAP7 paths, libraries and corners
# =============================================================================

# -----------------------------------------------------------------------------
# Kit folders
# -----------------------------------------------------------------------------
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

proc macro_lefs {names} {
    global lef_dir
    set files {}
    foreach name $names {
        lappend files $lef_dir/$name.lef
    }
    return $files
}

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# The kit's file names tag each corner as SS, TT or FF.
set corner_tags {ss SS tt TT ff FF}

# RVT comes first because it supplies flops, clock cells, taps and fillers.
set threshold_flavours {RVT LVT SLVT}

proc cell_libraries {corner} {
    global lib_dir corner_tags threshold_flavours
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt $threshold_flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    return $files
}

# The memories have a typical view only, used at every corner with a wider
# derate (derates.tcl).
proc macro_libraries {names} {
    global lib_dir
    set files {}
    foreach name $names {
        lappend files $lib_dir/$name.lib
    }
    return $files
}

# -----------------------------------------------------------------------------
# Cells by role
# -----------------------------------------------------------------------------
set tap_cell      TAPCELL_ASAP7_75t_R
set tie_high_cell {TIEHIx1_ASAP7_75t_R H}
set tie_low_cell  {TIELOx1_ASAP7_75t_R L}
set lockup_cell   DLLx1_ASAP7_75t_R
set filler_cells  {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}
set site_name     asap7sc7p5t
