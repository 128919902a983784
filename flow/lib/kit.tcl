# ============================================================================
# kit.tcl  ASAP7 views, corners and cell classes
# ============================================================================

set kit_dir   $::env(FLOW_HOME)/platforms/asap7
set kit_lib   $kit_dir/lib/NLDM
set kit_lef   $kit_dir/lef
set lib_cache build/flow/lib

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $kit_lef/asap7_tech_1x_201209.lef
set site      asap7sc7p5t
set row_pitch 0.270
set site_step 0.054

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------
set vt_tags {LVT L RVT R SLVT SL}

# ----------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ----------------------------------------------------------------------------
# DFFHQx4 and DFFLQx4 have Q outputs with no scan twin, so they are kept out
# of the flop map. Scan flops enter only when the chains are inserted. The xp
# and x1p drives are barred for congestion, as in the kit's own flow.
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    SDF*_ASAP7*
}

# Standard-cell views of one corner and flavour
proc kit_cell_libs {corner vt} {
    global lib_cache kit_lib
    set names {}
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend names $lib_cache/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib
    }
    lappend names $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    return $names
}

proc kit_cell_lefs {vts} {
    global kit_lef vt_tags
    set names {}
    foreach vt $vts {
        lappend names $kit_lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    return $names
}
