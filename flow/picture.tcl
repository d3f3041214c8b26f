# ============================================================================
# picture.tcl : placement picture of a stage as a PNG
# ============================================================================

source flow/load.tcl

set stage $::env(STAGE)
read_db $out_dir/$stage.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set width 900
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# ---------------------------------------------------------------- colours
set colour(background) {255 255 255}
set colour(core)       {236 236 236}
set colour(blockage)   {250 214 165}
set colour(macro)      {40 60 140}
set colour(partition)  {150 200 150}
set colour(flop)       {200 40 40}
set colour(buffer)     {40 150 60}
set colour(tap)        {150 150 150}
set colour(logic)      {90 110 160}
set colour(pin)        {0 0 0}

set pixels [lrepeat [expr {$width * $height}] $colour(background)]

proc paint {box kind {grow 0}} {
  global pixels colour die scale width height
  set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) * $scale) - $grow)}]
  set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin]) * $scale) + $grow)}]
  set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) * $scale) - $grow)}]
  set y1 [expr {min($height - 1, int(([$die yMax] - [$box yMin]) * $scale) + $grow)}]
  for {set y $y0} {$y <= $y1} {incr y} {
    for {set x $x0} {$x <= $x1} {incr x} {
      lset pixels [expr {$y * $width + $x}] $colour($kind)
    }
  }
}

# ---------------------------------------------------------------- shapes
paint [$block getCoreArea] core
foreach blockage [$block getBlockages] {
  paint [$blockage getBBox] blockage
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[$master isBlock]} {
    set kind [expr {$name eq $sram_master ? "macro" : "partition"}]
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } elseif {[regexp {^TAPCELL} $name]} {
    set kind tap
  } else {
    set kind logic
  }
  paint [$inst getBBox] $kind
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    paint [$bpin getBBox] pin 1
  }
}

# ---------------------------------------------------------------- PNG
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

set raw ""
for {set y 0} {$y < $height} {incr y} {
  append raw \x00
  foreach pixel [lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]] {
    append raw [binary format ccc {*}$pixel]
  }
}

set file [open $out_dir/$stage.png wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw]]
puts -nonewline $file [chunk IEND ""]
close $file
