# =============================================================================
# fse_top_west_pin_east.sed : core request pin moved off the west edge
# =============================================================================
# expect: pins/west_edge
/^    - req_valid + NET/,/;/s/PLACED ( [0-9]* /PLACED ( 300000 /
