# =============================================================================
# fse_top_pin_above_m7.sed : one response pin drawn on M8
# =============================================================================
# expect: routing/top_layer
/^    - rsp_valid + NET/,/;/s/LAYER M4 /LAYER M8 /
