# Check input for the placed-tile checks: a name that matches nothing.
source constraints/pda_tile.func.sdc
# A false path to a register that does not exist.
set_false_path -to [get_pins u_nothing/D]
