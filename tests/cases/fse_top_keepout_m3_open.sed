# =============================================================================
# fse_top_keepout_m3_open.sed : keep-out no longer blocks M3
# =============================================================================
# expect: keepout/layers
/^BLOCKAGES/,/^END BLOCKAGES/{/^    - LAYER M3 RECT /d}
