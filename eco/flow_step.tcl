# Runs one of the flow's scripts (ECO_FLOW_SCRIPT) on the ECO's results folder.
# The flow's sdf.tcl and image.tcl source flow/settings.tcl themselves, which sets
# build_dir to build/flow, so SETTINGS_EDIT does not reach them: run directly,
# they read and wrote release 1.0's results. Here the ECO's settings
# (ECO_SETTINGS, eco/settings.tcl by default) follow the flow's settings, and the script runs without its first line.
set script $::env(ECO_FLOW_SCRIPT)
set handle [open $script]
set text [read $handle]
close $handle
set first "source flow/settings.tcl\n"
if {[string first $first $text] != 0} { error "$script does not begin with: $first" }
source flow/settings.tcl
set settings [expr {[info exists ::env(ECO_SETTINGS)] ? $::env(ECO_SETTINGS) : "eco/settings.tcl"}]
source $settings
if {$build_dir eq "build/flow"} { error "$settings did not set the ECO's folder" }
eval [string range $text [string length $first] end]
