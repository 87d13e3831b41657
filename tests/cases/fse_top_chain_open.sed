# =============================================================================
# fse_top_chain_open.sed : port of top chain 33 taken off its chain
# =============================================================================
# expect: scan/chains
/^    - scan_out\[33\] + NET/s/+ NET scan_out\[33\] /+ NET scan_out_33_open /
s/^\(    - scan_out\[33\] \)( PIN scan_out\[33\] ) /\1/
