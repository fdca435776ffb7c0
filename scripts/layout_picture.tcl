# Arguments by environment: PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH (pixels).
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The grid hides the cells at this scale, so supply nets are left out.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
