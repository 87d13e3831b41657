# =============================================================================
# fse_top_partition_cut.sed : partition 5 chain 2 input left open
# =============================================================================
# expect: scan/partition_chains
s/ ( u_bank5 scan_in\[2\] )//
