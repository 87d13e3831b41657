# =============================================================================
# handoff_fse_bank_nets_cut.sed : NETS section removed from the layout
# =============================================================================
# expect: fse_bank/*
/^NETS /,/^END NETS/d
