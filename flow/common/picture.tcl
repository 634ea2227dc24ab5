# Layout picture from a DEF
# The router's database is not readable here, so the picture is drawn from
# the DEF with the platform's LEF views.

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
puts "picture: wrote $::env(PICTURE_OUT)"
