# Layout picture

# Write the outline, instances, pins and keep-outs as boxes in um, then let KLayout draw them.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set boxes [open $::env(BOXES) w]
puts $boxes [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind [expr {[string match fakeram* [$master getName]] ? "macro" : "block"}]
  } else {
    set kind cell
  }
  puts $boxes [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $boxes [box_line pin $box]
    }
  }
}
foreach blockage [$block getBlockages] {
  puts $boxes [box_line keepout [$blockage getBBox]]
}
close $boxes
