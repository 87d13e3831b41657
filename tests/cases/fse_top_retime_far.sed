# =============================================================================
# fse_top_retime_far.sed : one partition chain stage register moved into the spine
# =============================================================================
# expect: scan/retiming
/^    - scan_out_stage\\\[9\\\]\$_DFF_P_ /s/PLACED ( [0-9]* /PLACED ( 300000 /
