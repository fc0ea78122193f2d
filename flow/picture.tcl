# ============================================================================
# picture.tcl                         Layout picture of a placed stage
# ============================================================================

source flow/settings.tcl

set def_file   $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
set width      $picture_width

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Cells, macros and pins: the supply straps would hide the cells, so they
# are dropped from this copy of the layout
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -width $width $image_file
