# PICTURE OF THE PLACED LANE
foreach file $::env(PICTURE_LEFS) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
