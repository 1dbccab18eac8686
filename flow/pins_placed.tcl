# Pin status before global placement

# Mark the signal pins placed, not fixed, as release 1.0's layout has them. They are fixed in
# the floorplan only so that the pin placer of the IO placement step leaves them.
set block [ord::get_db_block]
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus PLACED
  }
  incr count
}
puts "Marked $count pins placed"
