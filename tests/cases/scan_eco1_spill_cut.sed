# =============================================================================
# scan_eco1_spill_cut.sed : one spill flop shifts in its own output
# =============================================================================
/spill_word\[60\]\$_DFF_P_  (/,/\.SI(/{
  s/\.SI([^)]*)/.SI(\\u_result_buffer\/spill_word_n[60] )/
}
