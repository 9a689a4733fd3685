source [file dirname [info script]]/config.tcl

set stage [env_or PICTURE_STAGE place]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $layout_dir/$stage.def

# supply straps hide the cells below them
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
set width [env_or PICTURE_WIDTH 2400]
save_image -width $width {*}$options $layout_dir/$stage.png
