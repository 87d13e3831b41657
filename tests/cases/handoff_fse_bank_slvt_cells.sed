# =============================================================================
# handoff_fse_bank_slvt_cells.sed : every RVT cell swapped for its SLVT twin
# =============================================================================
# expect: fse_bank/slvt_share
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /
