# Metal revision of the matcher top (release 1.3), by stage

# Change
# The error counter's registers, whose D pins take the patch, and the spare
# groups that may serve it: those within eco_reach of the registers' centre
# (Manhattan), nearest first.
set eco_counter   u_ring.error_count
set eco_bits      16
set eco_reach     600.0
# Spare pins to which the top's wiring leaves the router no access point, as
# the first route of the change found
set eco_shut_pins {spare_g36_buf_1/X spare_g47_or2_1/X}
set eco_net_stem  eco_errors

# Route
# The changed nets stay below the grid's layers, and every other wire is
# held as it is in release 1.2.
set eco_layers    Metal2-Metal4
set eco_threads   8
