# =============================================================================
# fse_top_keepout_strap.sed : M2 strap drawn through the keep-out
# =============================================================================
# expect: keepout/wires
/^    - VDD ( PIN VDD ) ( \* VDD ) + USE POWER/a\      + ROUTED M2 18 + SHAPE STRIPE ( 338008 176490 ) ( 352000 176490 )
