# Picture of the placed top

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Standard cells are too small to draw one by one at this scale, so the
# picture shows their density in bins of 6 um, without wires, grid and pins.
gui::set_heatmap Placement GridX 6
gui::set_heatmap Placement GridY 6
save_image -width 1200 \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option [list "Misc/Scale bar" true] \
    $::env(IMAGE)
