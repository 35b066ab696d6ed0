# Frame of the engine array in the top, for the engine's outline and the top's floorplan alike

# Channel between neighbouring engines: 27 steps of 0.432 um, the common pitch of the site,
# M3 and M5, so that every engine lands on the top's tracks. The specification allows 12 um.
set array_columns 8
set array_channel 11.664

# Band between the two rows, for the SRAMs, buffers, pipelines and the clock trunk (296 rows)
set array_band 79.92

# Margin from the engines to the die edge
set array_margin 4.32
