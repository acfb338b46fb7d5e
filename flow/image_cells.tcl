# ======================================================================
# image_cells.tcl    layout picture of the cells alone, without wires
# ======================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF)

# About 1,000 pixels wide, without the supply straps and signal wires, so
# that marks drawn over the rows stand out
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Misc/Detailed view} true} -display_option {Misc/Instances/Names false} \
    $::env(IMAGE)
