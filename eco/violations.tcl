# ======================================================================
# violations.tcl    hold and transition misses by class, one corner
# ======================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set mode     $::env(MODE)
set corner   $::env(CORNER)
set out      $::env(REPORT)

# Hold ends are listed down to this slack, so that near misses show too
set watch_ps [expr {[info exists ::env(WATCH_PS)] ? $::env(WATCH_PS) : 3.0}]

# Nets with this many loads or more count as high fanout
set wide_fanout 16

foreach name {DEF SPEF SDC} {
    if {![file exists $::env($name)]} {
        puts "violations: $mode $corner: no file $::env($name)"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef

foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# The SRAM has a typical view alone, which serves every corner
read_liberty $lib_dir/fakeram_256x64.lib

read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# Unit of an instance, by the first level of its name
proc unit_of {name} {
    if {[regexp {^g_lane\[(\d+)\]} $name -> lane]} { return "lane $lane" }
    if {[regexp {^(u_[a-z_]+?)(\.|$)} $name -> module]} { return [string range $module 2 end] }
    return top
}

# Pin names hold the instance and a slash, port names never do
proc is_port {object} {
    expr {[string first / [get_full_name $object]] < 0}
}

proc is_macro_pin {pin} {
    get_property [$pin instance] is_macro
}

# Path kind of a hold end. Scan links come first, since a chain also
# starts at a port and crosses units.
proc hold_kind {start end} {
    if {[is_port $start] && [string match scan_in* [get_full_name $start]]} { return scan }
    if {![is_port $end] && [get_property $end lib_pin_name] eq "SI"} { return scan }
    if {[is_port $start] || [is_port $end]} { return "port registers" }
    if {[is_macro_pin $start]} { return "SRAM read data" }
    if {[is_macro_pin $end]} { return "SRAM inputs" }
    if {[string match u_idx_unpacker* [get_full_name [$end instance]]]} { return "index unpacker" }
    return others
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

set report [open $out w]
puts $report "# $mode $corner, hold ends under $watch_ps ps and transition misses"
puts $report [format "%-6s %9s  %-16s %-10s %s" check slack kind unit "start -> end"]

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]

set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $watch_ps]
set hold_misses 0
set hold_near 0
dict set classes {} {}
foreach path $ends {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set kind  [hold_kind $start $end]
    set unit  [expr {[is_port $end] ? "ports" : [unit_of [get_full_name [$end instance]]]}]
    if {$slack < 0} {
        incr hold_misses
        dict incr classes "hold|$kind|$unit"
    } else {
        incr hold_near
    }
    puts $report [format "%-6s %9.2f  %-16s %-10s %s -> %s" hold $slack $kind $unit \
        [get_full_name $start] [get_full_name $end]]
}

# ----------------------------------------------------------------------
# Transition
# ----------------------------------------------------------------------

# Every pin over the limit is read from the check report and sorted by the
# net that it lies on
with_output_to_variable text { report_check_types -max_slew -violators -digits 2 }
set nets {}
set unread 0
foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    incr unread
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slew slack]} continue
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -of_objects [get_pins $name]]
    } else {
        set net [get_nets -of_objects [get_ports $name]]
    }
    incr unread -1
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name] || $slew > [dict get $nets $net_name slew]} {
        dict set nets $net_name [dict create slew $slew net $net]
    }
}
if {$unread} {
    puts "violations: $mode $corner: $unread lines of the slew report unread"
    exit 1
}

set slew_misses 0
dict for {net_name entry} $nets {
    set net [dict get $entry net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $drivers] == 0} {
        set kind "input port"
        set driver [get_full_name [get_ports -of_objects $net]]
        set cell port
    } else {
        set driver [get_full_name [lindex $drivers 0]]
        set cell [get_property [[lindex $drivers 0] instance] ref_name]
        if {[is_macro_pin [lindex $drivers 0]]} {
            set kind "SRAM output"
        } elseif {[sta::is_clock [lindex $drivers 0]]} {
            set kind clock
        } elseif {$loads >= $wide_fanout} {
            set kind "high fanout"
        } else {
            set kind "long wire"
        }
    }
    incr slew_misses
    dict incr classes "slew|$kind|[unit_of $net_name]"
    puts $report [format "%-6s %9.2f  %-16s %-10s %s (%s, %d loads)" slew [dict get $entry slew] $kind \
        [unit_of $net_name] $driver $cell $loads]
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

puts $report ""
foreach key [lsort [dict keys $classes]] {
    if {$key eq ""} continue
    lassign [split $key |] check kind unit
    puts $report [format "class  %-6s %-16s %-10s %5d" $check $kind $unit [dict get $classes $key]]
}
close $report

puts [format "violations: %-5s %s  setup WNS %.1f ps, hold WNS %.1f ps, %d hold misses, %d near, %d nets over the slew limit" \
    $mode $corner $setup_wns $hold_wns $hold_misses $hold_near $slew_misses]
