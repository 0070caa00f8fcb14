# Die widened on a copy of the placed database

read_db $::env(PFB_IN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Move the east edge of the die out by ten sites, so that its outline is
# neither the level's fixed die nor the one that its floorplan computed
set die [$block getDieArea]
set grow [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
set wide [$block getDieArea]
puts [format "wrong_outline: die %.2f x %.2f um made %.2f x %.2f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$wide dx] / double($dbu)}] [expr {[$wide dy] / double($dbu)}]]

write_db $::env(PFB_OUT)/$::env(PFB_TOP).odb
