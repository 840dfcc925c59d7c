# picture of an ECO layout: macros and cells, with the changed nets drawn over them

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_DEF)

# Only the changed nets are drawn, highlighted, so that they show at this
# width among some 27,000 others.
set nets [split [string trim [read [open $::env(ECO_NETS)]]] \n]
foreach name $nets {
  select -type Net -name $name -highlight 0
}
puts "eco picture: [llength $nets] nets highlighted"
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_OUT)
