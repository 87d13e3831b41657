# =============================================================================
# fse_top_keepout_cell.sed : one tap moved into the keep-out
# =============================================================================
# expect: keepout/cells
0,/ TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED/{/ TAPCELL_ASAP7_75t_R /s/FIXED ( [0-9]* [0-9]* )/FIXED ( 348606 178650 )/}
