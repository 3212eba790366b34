# Bad input of the spare cell check: one spare input moved onto a logic net and
# one spare no longer dont_touch
set block [ord::get_db_block]
set nand [$block findInst spare_c00r00_nand2_1]
set inverter [$block findInst spare_c00r00_inv_2]
if {$nand eq "NULL" || $inverter eq "NULL"} { error "no spare cells of cluster c00r00 to disturb" }
set logic_net NULL
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]] && [llength [$net getITerms]] > 1} {
    set logic_net $net
    break
  }
}
set pin [$nand findITerm A]
$nand setDoNotTouch 0
$pin disconnect
$pin connect $logic_net
$nand setDoNotTouch 1
$inverter setDoNotTouch 0
