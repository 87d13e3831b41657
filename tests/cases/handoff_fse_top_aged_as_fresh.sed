# =============================================================================
# handoff_fse_top_aged_as_fresh.sed : aged shift model at FF with fresh delays
# =============================================================================
# expect: fse_top/clock_to_out
# view: fse_top_shift_aged_FF from fse_top_shift_fresh_FF
s/^library (fse_top_shift_fresh_FF)/library (fse_top_shift_aged_FF)/
