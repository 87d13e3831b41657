# =============================================================================
# fse_top_enable_cut.sed : one enable tree branch cut from its driver
# =============================================================================
# expect: scan/enable_tree
s/ ( scan_en_tree_1_8 A )//
