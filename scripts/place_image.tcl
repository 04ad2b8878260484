# Placement picture

# Hide the supply grid. A machine without a display needs
# QT_QPA_PLATFORM=offscreen.
read_db $::env(IMAGE_ODB)
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Misc/Detailed view} true} $::env(IMAGE_PNG)
puts "Wrote $::env(IMAGE_PNG) ([file size $::env(IMAGE_PNG)] bytes)"
