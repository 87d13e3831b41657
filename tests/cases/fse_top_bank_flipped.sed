# =============================================================================
# fse_top_bank_flipped.sed : one upper partition flipped to MX
# =============================================================================
# expect: partitions/orient
/^    - u_bank1 fse_bank /s/ N ;/ FS ;/
