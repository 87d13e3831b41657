# =============================================================================
# handoff_fse_bank_aged_as_fresh.sed : main aged model with fresh delays
# =============================================================================
# expect: fse_bank/clock_to_out
# view: fse_bank_func_aged_SS from fse_bank_func_fresh_SS
s/^library (fse_bank_func_fresh_SS)/library (fse_bank_func_aged_SS)/
