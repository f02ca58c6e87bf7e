# Buffer a clock port at its pin
# The specification drives every input with a BUFx2, which gave the clock ports 110 to 160 ps
# of transition across the wire to the tree's root (limit 60 ps). A BUFx16f at the pin leaves
# the BUFx2 only its input to drive.
proc ppk_pin_buffer {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  set pin [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] "clkbuf_${name}_pin"]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set loads [$net getITerms]
  set branch [odb::dbNet_create $block "${name}_pin_net"]
  $branch setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
}
