# =============================================================================
# fse_bank_sram_off_edge.sed : SRAM moved down, away from the outer edge
# =============================================================================
# expect: sram/outer_edge
# 19.968 um keeps its pins on the M4 tracks, so that only the edge is wrong.
/ fakeram7_64x256 + /s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 19968 )/
