# The first net of the name map takes a name that the design lacks
0,/^\*1 / s/^\*1 .*/*1 spef_check_unknown_net/
