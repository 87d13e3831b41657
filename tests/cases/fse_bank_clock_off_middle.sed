# =============================================================================
# fse_bank_clock_off_middle.sed : clock pin moved away from the middle
# =============================================================================
# expect: pins/clock_middle
/^    - clk + NET/,/;/s/FIXED ( [0-9]* /FIXED ( 20013 /
