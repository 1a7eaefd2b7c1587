# Fan-out trees sized by gain, ahead of the stock electrical repair
#
# Left to the fan-out limit alone, repair builds trees of 1x buffers. The current buffer's slot
# select (770 loads) came out ten levels deep that way, 2.6 ns of the period. A stage gain of 4
# sizes each level for its load, as in a clock tree.
repair_design -buffer_gain 4.0 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
