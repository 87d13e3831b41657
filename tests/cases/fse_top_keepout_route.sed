# =============================================================================
# fse_top_keepout_route.sed : signal wire routed on M3 through the keep-out
# =============================================================================
# expect: keepout/wires
s/^\(    - scan_in\[32\] .*\) + USE SIGNAL ;/\1 + USE SIGNAL\n      + ROUTED M3 ( 348606 178000 ) ( * 183000 ) ;/
