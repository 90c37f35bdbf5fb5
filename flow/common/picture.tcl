# Layout picture

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -width 1200 $::env(PICTURE_OUT)
puts "picture: $::env(PICTURE_OUT)"
