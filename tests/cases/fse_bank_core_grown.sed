# =============================================================================
# fse_bank_core_grown.sed : one row far above the core, doubling its height
# =============================================================================
# expect: utilization
0,/^ROW /s/^\(ROW .*\)$/\1\nROW ROW_far asap7sc7p5t 540 180000 N DO 10 BY 1 STEP 54 0 ;/
