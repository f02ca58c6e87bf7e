# Layout picture

read_db $::env(PPK_ODB)

# Save at about 1,200 pixels across, or PPK_IMAGE_WIDTH, without the supply nets that would cover the cells
set pixels 1200.0
if {[info exists ::env(PPK_IMAGE_WIDTH)]} {
  set pixels $::env(PPK_IMAGE_WIDTH)
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / double($pixels)}] -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PPK_IMAGE)
puts "layout: wrote $::env(PPK_IMAGE)"
