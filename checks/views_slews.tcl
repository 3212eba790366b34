source flow/settings.tcl
set_thread_count $threads
set lib_files(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

set corner $::env(VIEWS_CORNER)
set flow $::env(VIEWS_FLOW)
define_corners $corner
foreach lib $lib_files($corner) { read_liberty $lib }
read_db $flow/6_final.odb
read_sdc constraints/dftx_line_a.sdc
set_propagated_clock [all_clocks]
read_spef $flow/6_final_$corner.spef

# INPUT SLEWS
# The slew that the mode files' driving cell gives each input on its own load
set out [open $::env(VIEWS_SLEWS) w]
set names [lsort [lmap port [all_inputs] { get_full_name $port }]]
foreach port $names {
  foreach edge {rise fall} {
    foreach limit {min max} {
      set slew [get_property [get_ports $port] slew_${limit}_$edge]
      puts $out [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $edge $limit $slew $port]
    }
  }
}
close $out
