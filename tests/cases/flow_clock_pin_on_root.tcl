# One core register taken off its tree and hung on the core_clk port net, ahead
# of the test mux, so it sees almost no insertion
set block [ord::get_db_block]
set moved ""
foreach register [tree_registers u_core_clock_mux.u_mux] {
  if {![string match {*[\[\\$]*} [$register getName]]} { set moved $register; break }
}
if {$moved eq ""} { error "no core register without escaped characters in its name" }
set root [[$block findBTerm core_clk] getNet]
set clock_pin [$moved findITerm CLK]
$clock_pin disconnect
$clock_pin connect $root
puts "CLK of [$moved getName] moved onto [$root getName]"
