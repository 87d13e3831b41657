# =============================================================================
# fse_top_bank_loose.sed : one partition left movable
# =============================================================================
# expect: partitions/fixed
s/^\(    - u_bank2 fse_bank + \)FIXED/\1PLACED/
