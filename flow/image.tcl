source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "placed"}]
set databases {placed 3_2_place.odb final 6_final.odb}
read_db $build_dir/[dict get $databases $stage]
set block [ord::get_db_block]

# save_image drops cells under about a pixel, which leaves the cells out at any
# width that stays under 300 kB. The picture is drawn here instead: cell density
# in shades of grey over 6 x 6 pixel bins, SRAMs, their keep-outs and the pins.
set width 1000
set die [$block getDieArea]
set scale [expr {double([$die dx]) / $width}]
set height [expr {int(ceil([$die dy] / $scale))}]
set pixels [expr {$width * $height}]
set cover [lrepeat $pixels 0.0]
set colour [lrepeat $pixels 0]

proc pixel_span {low high limit} {
  global scale
  return [list [expr {max(0, int($low / $scale))}] [expr {min($limit - 1, int(($high - 1) / $scale))}]]
}

# Palette: 0 black, 1 core outline, 2 to 9 cell density, 10 SRAM, 11 keep-out, 12 pin,
# 13 ECO cell, 14 spare
set palette [list {0 0 0} {90 90 90}]
for {set level 1} {$level <= 8} {incr level} {
  set shade [expr {50 + 25 * $level}]
  lappend palette [list $shade $shade $shade]
}
lappend palette {120 200 90} {40 70 40} {230 50 50}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [pixel_span [$box xMin] [$box xMax] $width] x0 x1
  lassign [pixel_span [$box yMin] [$box yMax] $height] y0 y1
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} { lset colour [expr {($height - 1 - $y) * $width + $x}] 11 }
  }
}

set bin 6
set bins_x [expr {($width + $bin - 1) / $bin}]
set bins_y [expr {($height + $bin - 1) / $bin}]
set density [lrepeat [expr {$bins_x * $bins_y}] 0.0]
set bin_area [expr {($scale * $bin) ** 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lassign [pixel_span [$box xMin] [$box xMax] $width] x0 x1
    lassign [pixel_span [$box yMin] [$box yMax] $height] y0 y1
    for {set y $y0} {$y <= $y1} {incr y} {
      for {set x $x0} {$x <= $x1} {incr x} {
        set edge [expr {$x == $x0 || $x == $x1 || $y == $y0 || $y == $y1}]
        lset colour [expr {($height - 1 - $y) * $width + $x}] [expr {$edge ? 0 : 10}]
      }
    }
    continue
  }
  set x [expr {min($bins_x - 1, int(([$box xMin] + [$box xMax]) / 2 / $scale / $bin))}]
  set y [expr {min($bins_y - 1, int(([$box yMin] + [$box yMax]) / 2 / $scale / $bin))}]
  set index [expr {$y * $bins_x + $x}]
  lset density $index [expr {[lindex $density $index] + double([$box getDX]) * [$box getDY] / $bin_area}]
}
for {set y 0} {$y < $height} {incr y} {
  for {set x 0} {$x < $width} {incr x} {
    set fill [lindex $density [expr {($y / $bin) * $bins_x + $x / $bin}]]
    set index [expr {($height - 1 - $y) * $width + $x}]
    if {$fill > 0 && [lindex $colour $index] == 0} {
      lset colour $index [expr {2 + min(7, int($fill * 8))}]
    }
  }
}

# SPARES AND ECO CELLS
# Spares, and with IMAGE_START_CELLS every cell not in that list, are marked
# 3 x 3 pixels over the greys, since a cell is under a pixel wide.
set start_cells {}
if {[info exists ::env(IMAGE_START_CELLS)]} {
  set handle [open $::env(IMAGE_START_CELLS)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} { dict set start_cells {*}$line }
  }
  close $handle
  if {[dict size $start_cells] < 10000} { error "only [dict size $start_cells] start cells in $::env(IMAGE_START_CELLS)" }
}
lappend palette {255 130 0} {20 60 255}
set marked {eco {} spare {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fill_cells || [$master isBlock]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict lappend marked spare $inst
  } elseif {[dict size $start_cells] && ![dict exists $start_cells $name]} {
    dict lappend marked eco $inst
  }
}
foreach {kind mark} {eco 13 spare 14} {
  foreach inst [dict get $marked $kind] {
    set box [$inst getBBox]
    set x [expr {min($width - 1, int(([$box xMin] + [$box xMax]) / 2 / $scale))}]
    set y [expr {min($height - 1, int(([$box yMin] + [$box yMax]) / 2 / $scale))}]
    for {set py [expr {max(0, $y - 1)}]} {$py <= min($height - 1, $y + 1)} {incr py} {
      for {set px [expr {max(0, $x - 1)}]} {$px <= min($width - 1, $x + 1)} {incr px} {
        lset colour [expr {($height - 1 - $py) * $width + $px}] $mark
      }
    }
  }
}
puts "image: [llength [dict get $marked eco]] ECO cells, [llength [dict get $marked spare]] spares drawn"

set core [$block getCoreArea]
lassign [pixel_span [$core xMin] [$core xMax] $width] cx0 cx1
lassign [pixel_span [$core yMin] [$core yMax] $height] cy0 cy1
for {set x $cx0} {$x <= $cx1} {incr x} {
  foreach y [list $cy0 $cy1] { lset colour [expr {($height - 1 - $y) * $width + $x}] 1 }
}
for {set y $cy0} {$y <= $cy1} {incr y} {
  foreach x [list $cx0 $cx1] { lset colour [expr {($height - 1 - $y) * $width + $x}] 1 }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [expr {min($width - 1, int(([$box xMin] + [$box xMax]) / 2 / $scale))}]
  set y [expr {min($height - 1, int(([$box yMin] + [$box yMax]) / 2 / $scale))}]
  for {set dy -2} {$dy <= 2} {incr dy} {
    for {set dx -2} {$dx <= 2} {incr dx} {
      set px [expr {$x + $dx}]
      set py [expr {$y + $dy}]
      if {$px >= 0 && $px < $width && $py >= 0 && $py < $height} { lset colour [expr {($height - 1 - $py) * $width + $px}] 12 }
    }
  }
}

# PNG, 8-bit palette
proc chunk {handle type data} {
  puts -nonewline $handle [binary format I [string length $data]]
  puts -nonewline $handle $type$data
  puts -nonewline $handle [binary format I [zlib crc32 $type$data]]
}
set rows ""
for {set y 0} {$y < $height} {incr y} {
  append rows [binary format c 0] [binary format c* [lrange $colour [expr {$y * $width}] [expr {($y + 1) * $width - 1}]]]
}
set plte ""
foreach rgb $palette { append plte [binary format c3 $rgb] }
file mkdir $build_dir/reports
set path $build_dir/reports/$stage.png
set handle [open $path wb]
puts -nonewline $handle [binary format c8 {137 80 78 71 13 10 26 10}]
chunk $handle IHDR [binary format IIccccc $width $height 8 3 0 0 0]
chunk $handle PLTE $plte
chunk $handle IDAT [zlib compress $rows 9]
chunk $handle IEND ""
close $handle
puts "Wrote $path, $width x $height, [file size $path] bytes"
if {[file size $path] > 300000} { error "$stage.png is over 300 kB, lower the width" }
