# Damaged layout for the floorplan check

# Turn u_gram2 upside down and move it over u_sub_fb, lower u_gram3 by four rows into the band, and put
# coef_strobe on the east edge. The floorplan check must reject the result.
read_db build/flow/results/asap7/grackle_dpd/base/3_place.odb
set block [ord::get_db_block]

set gram [$block findInst u_gram2.u_macro]
set sub_fb [$block findInst u_sub_fb.u_macro]
$gram setPlacementStatus PLACED
$gram setOrient MX
$gram setLocation [[$sub_fb getBBox] xMin] [[$gram getBBox] yMin]
$gram setPlacementStatus FIRM

set gram [$block findInst u_gram3.u_macro]
$gram setPlacementStatus PLACED
$gram setLocation [[$gram getBBox] xMin] [expr { [[$gram getBBox] yMin] - 4 * 270 }]
$gram setPlacementStatus FIRM

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm coef_strobe] getBPins] 0]
set shape [lindex [$bpin getBoxes] 0]
set layer [$shape getTechLayer]
set height [expr { [$shape yMax] - [$shape yMin] }]
set width [expr { [$shape xMax] - [$shape xMin] }]
set y [$shape yMin]
odb::dbBox_destroy $shape
odb::dbBox_create $bpin $layer [expr { [$die xMax] - $width }] $y [$die xMax] [expr { $y + $height }]

write_db build/ci_damaged.odb
