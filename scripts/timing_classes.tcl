# Worst slack by path class on a signed-off level, one mode and corner a session

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "timing classes: $name is not set" }
    return $::env($name)
}

set side [setting CLASSES_SIDE]
set out [setting CLASSES_OUT]
file mkdir [file dirname $out]
set figures [open $out.tsv w]
fconfigure $figures -buffering line

proc emit {args} { puts $::figures [join $args \t] }
proc ps {seconds} { format %.4f [expr {$seconds * 1e12}] }

# libraries, layout and parasitics as the sign-off run read them
suppress_msg 1212
foreach lib [split [string trim [read [open [setting CLASSES_LIBS]]]] \n] { read_liberty $lib }
read_db [setting CLASSES_ODB]

proc spef {} {
    set file [setting CLASSES_SPEF]
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    read_spef $file
    sta::set_path_divider /
}
spef

# constraints
set ::clock_tree_built 1
cd [setting CLASSES_ROOT]
source [setting CLASSES_SDC]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for the mean clock arrival, after which the timer keeps each net's reduced model and
# misses the SDC's loads. Reading the parasitics again clears it.
spef

# macros: SRAMs in the partition, partitions at the top
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} { dict lappend macros [$master getName] [$instance getName] }
}
set macro_clocks {}
set macro_pins {}
dict for {master names} $macros {
    emit macro $master [llength $names]
    foreach pin [get_pins -of_objects [get_cells $names] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            lappend macro_clocks $pin
        } elseif {[string match scan_in* [get_property $pin lib_pin_name]]} {
            dict set macro_pins [get_full_name $pin] scan
        } else {
            dict set macro_pins [get_full_name $pin] macro
        }
    }
}

# ports
set scan_ins [get_ports -quiet {scan_in[*]}]
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_sources [get_full_name $source] 1 }
}
set data_ins {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_sources $name] || [string match scan_* $name]} continue
    lappend data_ins $port
}
set data_outs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} { lappend data_outs $port }
}

# Registers of the spine's scan stations shift scan data through D in both modes, so they belong to
# the scan links, not to the function.
proc scan_station {pin} { regexp {^(u_scan_south|u_tap\d+/u_scan)/} [get_full_name $pin] }

set register_clocks {}
set station_clocks {}
foreach pin [all_registers -clock_pins] {
    if {[scan_station $pin]} { lappend station_clocks $pin } else { lappend register_clocks $pin }
}

# Every timed endpoint goes to exactly one kind.
set ends {register {} macro {} output {} scan {} scan_out {}}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set kind [expr {[string match scan_* $name] ? "scan_out" : "output"}]
    } elseif {[dict exists $macro_pins $name]} {
        set kind [dict get $macro_pins $name]
    } elseif {[get_property $pin lib_pin_name] eq "SI" || [scan_station $pin]} {
        set kind scan
    } else {
        set kind register
    }
    dict lappend ends $kind $pin
}
dict for {kind pins} $ends { emit endpoints $kind [llength $pins] }

proc name {object} { get_full_name $object }

proc worst {class args} {
    foreach list $args {
        if {[lindex $list end] eq {}} {
            emit class $class none
            return
        }
    }
    set found [find_timing_paths -path_delay $::side {*}[join $args] -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $found]} {
        emit class $class none
        return
    }
    set end [lindex $found 0]
    emit class $class [ps [$end slack]] [name [get_property $end startpoint]] [name [get_property $end endpoint]]
    sta::redirect_file_append_begin $::out.rpt
    puts "# $class"
    sta::report_path_ends [list $end]
    sta::redirect_file_end
}

close [open $out.rpt w]
set options {-format full_clock_expanded -fields {slew capacitance fanout} -digits 4}
sta::parse_report_path_options report_checks options full 0

# overall, as sign-off takes it
emit worst [ps [sta::worst_slack_cmd $side]]

# function
set starts [concat $register_clocks $macro_clocks]
set function_ends [concat [dict get $ends register] [dict get $ends macro] [dict get $ends output]]
worst register_to_register [list -from $register_clocks] [list -to [dict get $ends register]]
worst input_to_register [list -from $data_ins] [list -to [dict get $ends register]]
worst register_to_output [list -from $register_clocks] [list -to $data_outs]
worst input_to_output [list -from $data_ins] [list -to $data_outs]
worst into_macros [list -to [dict get $ends macro]]
worst out_of_macros [list -from $macro_clocks] [list -to $function_ends]

# scan
worst scan_flop_to_flop [list -from [concat $starts $station_clocks]] [list -to [dict get $ends scan]]
worst scan_in_port [list -from $scan_ins]
worst scan_out_port [list -to [dict get $ends scan_out]]

emit end
close $figures
