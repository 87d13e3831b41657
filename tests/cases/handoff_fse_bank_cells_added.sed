# =============================================================================
# handoff_fse_bank_cells_added.sed : a second copy of every logic cell
# =============================================================================
# expect: fse_bank/utilization
/^COMPONENTS/,/^END COMPONENTS/{/ \(FILLER\|DECAP\|TAPCELL\)/!s/^\(    - \)\(\S* \S*_ASAP7_75t_[A-Z]* .*\)$/&\n\1extra_\2/}
