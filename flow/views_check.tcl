# ======================================================================
# views_check.tcl    read a revision's views back in a fresh session
# ======================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set design   $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
set check    $::env(CHECK)

proc fail {message} {
    puts "views_check: $::check: $message"
    exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef

# ----------------------------------------------------------------------
# Abstract and timing models
# ----------------------------------------------------------------------

# The three models are read side by side, each as a library of its own,
# and must carry the signal pins of the abstract
if {$check eq "abstract"} {
    read_lef $view_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || ![$master isBlock]} { fail "the LEF holds no block $design" }
    set lef_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { lappend lef_pins [$term getName] }
    }
    set lef_pins [lsort $lef_pins]
    puts [format "views_check: abstract: %s, %.3f x %.3f um, %d signal pins" $design \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $lef_pins]]

    foreach tag {ss tt ff} {
        read_liberty $view_dir/${design}_$tag.lib
        set cell [get_lib_cells -quiet ${design}_$tag/$design]
        if {![llength $cell]} { fail "${design}_$tag.lib holds no cell $design" }
        # Buses are listed beside their bits, and supplies are no pins here
        set names [lmap pin [get_lib_pins -quiet ${design}_$tag/$design/*] { get_name $pin }]
        set buses {}
        foreach name $names {
            if {[regexp {^(.*)\[\d+\]$} $name -> base]} { dict set buses $base 1 }
        }
        set lib_pins [lsort [lmap name $names { if {[dict exists $buses $name]} continue; set name }]]
        if {$lib_pins ne $lef_pins} { fail "the pins of ${design}_$tag.lib differ from those of the LEF" }
        puts "views_check: abstract: ${design}_$tag.lib, [llength $lib_pins] pins"
    }
    exit 0
}

# ----------------------------------------------------------------------
# Netlist with physical cells
# ----------------------------------------------------------------------

# Fill and tap cells have LEF views alone, so this netlist links without
# Liberty
if {$check eq "physical"} {
    read_verilog $view_dir/${design}_physical.v
    link_design $design
    set block [ord::get_db_block]
    puts "views_check: physical: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
    exit 0
}

# ----------------------------------------------------------------------
# Logic netlist, parasitics and one mode
# ----------------------------------------------------------------------

set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt {L R SL} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

read_verilog $view_dir/$design.v
link_design $design
puts "views_check: $check: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
dict for {corner tag} $corners {
    read_spef -corner $corner $view_dir/${design}_[string tolower $tag].spef
}
read_sdc $view_dir/${design}_$check.sdc

# A driver that the SPEF misses is allowed only on a net without loads,
# such as an unused carry output
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $unannotated \n] {
    set name [string map {\\ ""} [string trim $line]]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]]} {
        puts "views_check: $check: no parasitics for the net of $name"
        incr missing
    }
}
if {$missing} { fail "$missing loaded nets without parasitics" }

dict for {corner tag} $corners {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        fail "no slack at the $corner corner"
    }
    puts [format "views_check: %s: %s setup %.1f ps, hold %.1f ps" $check $tag $setup $hold]
}
