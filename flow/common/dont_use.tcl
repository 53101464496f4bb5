# =============================================================================
# dont_use.tcl : cells barred from synthesis and repair
# =============================================================================

# -----------------------------------------------------------------------------
# Layout and synthesis
# -----------------------------------------------------------------------------
# Fractional-drive cells crowd pins. The HB delay cells among them are freed
# for hold repair only (hold_cells).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# DFFHQx4 has no scan twin, so the swap to SDFH would miss it.
lappend dont_use_cells DFFHQx4_ASAP7_75t_*

# Flops, latches and clock gates stay RVT.
foreach flavour {L SL} {
    lappend dont_use_cells DFF*_ASAP7_75t_$flavour SDF*_ASAP7_75t_$flavour \
        DHL*_ASAP7_75t_$flavour DLL*_ASAP7_75t_$flavour ICG*_ASAP7_75t_$flavour
}

# -----------------------------------------------------------------------------
# Synthesis only
# -----------------------------------------------------------------------------
# Scan flops come from the swap after the floorplan, and clock gates only
# from the RTL. Repair may still size both.
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                HB4xp67_ASAP7_75t_R}
