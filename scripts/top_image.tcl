# The display controls act only with the GUI, which runs offscreen, and the GUI saves only an area
# given in full. The second picture is a band 180 um high at mid-height, with the cross-connect.
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
save_image -resolution 0.25 -area [list 0 0 $width $height] $::env(TOP_IMAGE)
set middle [expr {$height / 2}]
save_image -resolution 0.05 -area [list 0 [expr {$middle - 90}] $width [expr {$middle + 90}]] \
  [file rootname $::env(TOP_IMAGE)]_middle.png
exit
