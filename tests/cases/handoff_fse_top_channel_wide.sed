# =============================================================================
# handoff_fse_top_channel_wide.sed : bank 0 moved onto the west die edge
# =============================================================================
# expect: fse_top/channel_width
s/^\(    - u_bank0 fse_bank + FIXED ( \)[0-9]* /\10 /
