source flow/settings.tcl

# The rail straps at the lattice's first position, as in run 19, whatever the
# channels between the SRAMs need: pdngen then adds a strap of its own off the
# lattice, which the supply stage must refuse
set pdn_rail_shift 0
