source flow/settings.tcl

# A square core, which the 2:1 floorplan must not pass as
set aspect 1.0
