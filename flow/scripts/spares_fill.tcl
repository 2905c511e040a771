# Fill around the spare cells

read_db $::env(SPARES_INPUT_ODB)

# Fill the gaps that the spares left and check every row.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(SPARES_OUTPUT_ODB)
