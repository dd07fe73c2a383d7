# =============================================================================
# sram_model_no_collision.sed : SRAM model reads old data on a collision
# =============================================================================
s/rdata_out <= 'x;/rdata_out <= memory[raddr_in];/
