# Base revision
# Its route leaves the frame records' input registers in the west mouth of
# channel 23 between +0.067 and +0.10 ns of hold at the fast corner, and with
# the 0.10 ns margin the first ECO round put 127 hold buffers there, where
# its route then did not close. On those input paths sign-off reads hold
# about 0.01 ns better than the flow (the final revision's worst,
# frame_bits[51] to a record, +0.075 ns in the flow and +0.087 ns at
# sign-off), so the base's ECO keeps 0.07 ns of margin.
export ECO_HOLD_MARGIN   = 0.07

# Trial: one ECO round
export ECO_ROUNDS        = 1
