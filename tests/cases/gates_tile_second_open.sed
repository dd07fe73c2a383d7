# =============================================================================
# gates_tile_second_open.sed : second tile gate open on every edge
# =============================================================================
s/assign enable_second = valid_first | gate_force_q | reset_first;/assign enable_second = 1'b1 | reset_first;/
