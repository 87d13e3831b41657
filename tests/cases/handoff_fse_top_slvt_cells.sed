# =============================================================================
# handoff_fse_top_slvt_cells.sed : every RVT cell swapped for its SLVT twin
# =============================================================================
# expect: fse_top/slvt_share
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /
