# Layout picture

set lefs $::env(FLOW_LEFS)
if {[info exists ::env(PICTURE_LEFS)]} {
    lappend lefs {*}$::env(PICTURE_LEFS)
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show the cells, SRAMs, supply grid up to M7 and clock wires, without the fill, signal wires and M8 and M9 mesh
# that hide them
save_image -width $::env(PICTURE_WIDTH) -display_option {Instances/Physical/Fill\ cell false} \
    -display_option {Misc/Instances/Names false} -display_option {Nets/Signal false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
