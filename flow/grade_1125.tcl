# ============================================================================
# grade_1125.tcl
# Layout settings of the 1.125 GHz grade, over those of the release
# ============================================================================

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The grade draws more current than release 1.1 from the same M9 straps.
# Each SRAM join gets a V5 cut every 0.512 um (under every fourth V6 cut)
# besides pdngen's one in its middle, so the macro's current no longer runs
# along the join's thin M5 and M6 to a single cut.
set sram_v5_step       0.512

# Rows 356 to 358 (y 97.2 to 98.01 um) have their top rails above the ends
# of the short M9 straps east of x 138.4 um, so those rails are fed only from
# the full strap at x 127.98 um. East of half a strap pitch beyond it they
# take no cells.
set keepout_rail_block {133.380 97.200}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The chains keep their port buffers through the re-stitch: without them
# the grade's scan_in[10] met its first flop directly, which sign-off's
# electrical check fails (run 015).
set scan_keep_input_buffers 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The top is balanced to release 1.1's mean arrivals. On the grade's netlist
# the tree builder's own clusters gave fewer, larger leaf clusters and one
# level more, 26 ps later at SS. Clusters of at most 35 um give release
# 1.1's depth (5 to 7) and about its leaf count; at 30 um the many small
# clusters took some branches to 8 levels, 248.3 ps against 247.5 at most.
set cts_cluster_diameter 35
