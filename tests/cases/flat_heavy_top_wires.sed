# =============================================================================
# flat_heavy_top_wires.sed : 10 fF more on every node of the top's SPEF
# =============================================================================
# A ground capacitance line has three fields: index, node and value in fF.
s/^\([0-9][0-9]*\) \([^ ]*\) \([0-9][0-9.]*\)$/\1 \2 1\3/
