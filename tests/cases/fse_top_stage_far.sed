# =============================================================================
# fse_top_stage_far.sed : one partition chain stage register moved into the spine
# =============================================================================
# expect: scan/stage_registers
/^    - scan_out_stage\\\[9\\\]\$_DFF_P_ /s/PLACED ( [0-9]* /PLACED ( 300000 /
