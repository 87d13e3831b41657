# =============================================================================
# fse_top_retime_far.sed : one retiming flop moved into the spine
# =============================================================================
# expect: scan/retiming
/^    - scan_out_9_retime /s/PLACED ( [0-9]* /PLACED ( 300000 /
