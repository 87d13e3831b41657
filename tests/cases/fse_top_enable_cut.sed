# =============================================================================
# fse_top_enable_cut.sed : one enable tree branch cut from its driver
# =============================================================================
# expect: scan/enable_tree
# The first branch of the tree's second level, whatever number placement gave
# it, leaves the net that drives it.
0,/ ( scan_en_tree_1_[0-9]* A )/s/ ( scan_en_tree_1_[0-9]* A )//
