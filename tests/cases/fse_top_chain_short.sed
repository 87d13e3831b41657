# =============================================================================
# fse_top_chain_short.sed : top chain 32 input tied straight to its output
# =============================================================================
# expect: scan/balance
s/^\(    - scan_out\[32\] \)( PIN scan_out\[32\] ) /\1/
s/^\(    - scan_in\[32\] ( PIN scan_in\[32\] )\)/\1 ( PIN scan_out[32] )/
/^    - scan_out\[32\] + NET/s/+ NET scan_out\[32\] /+ NET scan_in[32] /
