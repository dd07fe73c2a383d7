# =============================================================================
# array_csa_carry_dropped.sed : tile CSA digits lose their carry in
# =============================================================================
s/\.carry_in  (digit_carry\[d\])/.carry_in  (1'b0)/
