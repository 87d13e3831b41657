# =============================================================================
# fse_top_east_pin_west.sed : L2 request pin moved to the west edge
# =============================================================================
# expect: pins/east_edge
/^    - l2_req_valid + NET/,/;/s/PLACED ( [0-9]* /PLACED ( 42 /
