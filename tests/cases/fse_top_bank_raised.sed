# =============================================================================
# fse_top_bank_raised.sed : one lower partition lifted out of its row
# =============================================================================
# expect: partitions/rows
s/^\(    - u_bank5 fse_bank + FIXED ( [0-9]* \)[0-9]* /\11000 /
