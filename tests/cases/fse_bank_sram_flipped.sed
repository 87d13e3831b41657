# =============================================================================
# fse_bank_sram_flipped.sed : SRAM placed R0, its pins against the outline
# =============================================================================
# expect: sram/pins_inward
/ fakeram7_64x256 + /s/ FN ;/ N ;/
