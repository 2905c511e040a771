# Supply connections

# Join the supply pins of the cells that placement and repair added to VDD and VSS, by the
# rules that the power grid script stored in the database.
global_connect
