# Runs one of the flow's scripts (ECO_FLOW_SCRIPT) on the ECO's results folder.
# The flow's sdf.tcl and image.tcl source flow/settings.tcl themselves, which sets
# build_dir to build/flow, so SETTINGS_EDIT does not reach them: run directly,
# they read and wrote release 1.0's results. Here eco/settings.tcl follows the
# flow's settings, and the script runs without its first line.
set script $::env(ECO_FLOW_SCRIPT)
set handle [open $script]
set text [read $handle]
close $handle
set first "source flow/settings.tcl\n"
if {[string first $first $text] != 0} { error "$script does not begin with: $first" }
source flow/settings.tcl
source eco/settings.tcl
if {$build_dir ne "build/eco1"} { error "eco/settings.tcl did not set the ECO's folder" }
eval [string range $text [string length $first] end]
