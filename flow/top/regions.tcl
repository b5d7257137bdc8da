# Synthesis keeps the normalizer whole, and it is fenced in the west column beside the ladder port
# and the broadcast trunk, below the fill port, whose own logic it would otherwise push away. Left to the placer, its carry-save and adder stages
# were spread along the margins by up to 500 um and missed by up to 950 ps. A strip of 10 um
# along the west edge stays open for the ports' own registers and gates. Fences around the
# configuration unit and the egress were tried and not kept: their registers held beside the
# slices lost their enable gates to the fence, 850 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fence {block name pattern x0 y0 x1 y1} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {int($x0 * $dbu)}] [expr {int($y0 * $dbu)}] [expr {int($x1 * $dbu)}] [expr {int($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst isFixed]} {
      continue
    }
    $group addInst $inst
    incr members
  }
  if {$members < 100} {
    error "regions: only $members cells of $name found"
  }
  puts [format "regions: %d cells of %s fenced in x %.1f to %.1f, y %.1f to %.1f um" $members $name $x0 $x1 $y0 $y1]
}

fence $block normalizer u_normalizer/* 10.0 110.0 56.0 284.0
