# Layout settings of the place-and-route tool

# Leave out the crosstalk repairs
# Without a sign-off aim the repairs still buffer every net into or over a
# hardened block against switching neighbours, which no limit of the project asks
# for. At the top that put over 5,000 buffers on the slices' port wires, most of
# them over the north-row slices where no row can take them, and the global
# routes of the displaced buffers overflowed. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Price area low against period
# The top's cells take about a seventh of the free rows, so area costs little
# there. At the default price the repair on routed wires judged a 150 ps miss on
# one long SRAM read net out of reach and left it, although a buffer mends it.
set_opt_config -area_per_period 10
