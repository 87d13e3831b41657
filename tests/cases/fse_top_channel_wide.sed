# =============================================================================
# fse_top_channel_wide.sed : east column moved east, widening its channel
# =============================================================================
# expect: partitions/channels
s/^\(    - u_bank[37] fse_bank + FIXED ( \)[0-9]* /\1431000 /
