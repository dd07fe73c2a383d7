# =============================================================================
# tail_tie_off_by_one.sed : one expected tail result a unit off
# =============================================================================
# A vector line ends with the result's low hex digit and the flags digit.
# Bit 0 of the last declet is the low bit of the last digit, so flipping it
# in line 4 makes case 3 (a rounding tie) expect a last digit one away.
4{
  h
  s/.*\(.\).$/\1/
  y/0123456789abcdef/1032547698badcfe/
  G
  s/^\(.\)\n\(.*\).\(.\)$/\2\1\3/
}
