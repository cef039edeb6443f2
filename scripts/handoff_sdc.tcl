# ==========================================================================
# handoff_sdc.tcl : hand-off SDC of one mode and corner
# ==========================================================================
#
# Environment: PLATFORM_DIR, LEVEL, MODE, CORNER (one), DEF, SPEF, SDC (the
# sign-off file of the mode), HELPER (the file of the sign-off command that
# the constraints source), OUT, THREADS, and at the top PARTITION_LEF and
# PARTITION_LIB.

foreach name {PLATFORM_DIR LEVEL MODE CORNER DEF SPEF SDC HELPER OUT THREADS} {
    if {![info exists ::env($name)]} { error "handoff_sdc: $name is not set" }
}
if {[llength $::env(CORNER)] != 1} { error "handoff_sdc: one corner a session" }
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Layout and views of the corner
# --------------------------------------------------------------------------

source flow/common/lef.tcl
if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

# Cell and SRAM views of the corner, as flow/common/liberty.tcl reads them
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeram7_64x256 fakeram7_64x28} {
    read_liberty $lib_dir/$sram.lib
}
if {[info exists ::env(PARTITION_LIB)]} {
    read_liberty $::env(PARTITION_LIB)
}
read_spef $::env(SPEF)

# --------------------------------------------------------------------------
# Recording of the sign-off constraints
# --------------------------------------------------------------------------

# The sign-off file is read in a child interpreter, whose constraint and
# query commands act on this session. Each constraint is written out with
# the object queries that the file states. Where the sign-off command's
# procedure refers a port delay to a register near the mean clock arrival,
# the mean of this corner goes into the delay instead, so the file needs
# neither the procedure nor any file that it sources.
set ::clock_tree_built 1
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_propagated_clock set_timing_derate
    set_driving_cell set_input_transition set_load set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
set query_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_inputs all_outputs all_clocks all_registers
}
set object_pattern {^_[0-9a-f]+_p_[A-Za-z]+$}

set query_text {}
set references {}
set referred_outputs {}
set referred_texts {}
set means      {}
set body       {}
set file_texts {}
set last_place {}
set last_title {}
set shown      {}

proc is_objects {value} {
    if {[llength $value] == 0} { return 0 }
    foreach item $value {
        if {![regexp $::object_pattern $item]} { return 0 }
    }
    return 1
}

# A list of objects that no query of the file returned is written by name
proc objects_text {value} {
    set kinds [lsort -unique [lmap item $value { regsub {^_[0-9a-f]+_p_} $item {} }]]
    switch -- $kinds {
        Port     { set query get_ports; set names [lmap item $value { get_full_name $item }] }
        Pin      { set query get_pins;  set names [lmap item $value { get_full_name $item }] }
        Instance { set query get_cells; set names [lmap item $value { get_full_name $item }] }
        Net      { set query get_nets;  set names [lmap item $value { get_full_name $item }] }
        Clock    { set query get_clocks; set names [lmap item $value { get_name $item }] }
        default  { error "handoff_sdc: cannot write objects of kind $kinds" }
    }
    return "\[$query [list [lsort -dictionary $names]]\]"
}

proc word_text {value} {
    if {[dict exists $::query_text $value]} { return [dict get $::query_text $value] }
    if {[is_objects $value]} { return [objects_text $value] }
    return [list $value]
}

proc query {name arguments} {
    set result [uplevel #0 [linsert $arguments 0 $name]]
    if {[is_objects $result] && ![regexp {_[0-9a-f]+_p_[A-Za-z]+} $arguments]} {
        dict set ::query_text $result "\[[join [lmap word [list $name {*}$arguments] { list $word }]]\]"
    }
    return $result
}

# The sign-off command's procedure picks the reference pin; its clock's mean
# arrival at this corner is kept for the delays that name that pin
proc mean_reference {clock} {
    set words [uplevel #0 [list at_mean_arrival $clock]]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "handoff_sdc: at_mean_arrival $clock gave '$words', without a reference pin"
    }
    set mean [uplevel #0 [list mean_clock_arrival $clock]]
    dict set ::references [lindex $words 3] [list [lindex $words 1] $mean]
    dict set ::means [lindex $words 1] $mean
    return $words
}

# The reference pin is left out and the mean taken into the delay. An
# input's data leaves the outside register at the reference pin's arrival,
# and an output's is captured at it, so the mean is added to an input delay
# and taken from an output delay.
proc port_delay_arguments {name arguments} {
    set result    {}
    set reference {}
    set position  -1
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word eq "-reference_pin"} {
            incr index
            set reference [lindex $arguments $index]
        } elseif {$word eq "-clock"} {
            incr index
            lappend result $word [lindex $arguments $index]
        } else {
            if {$position < 0 && [string is double -strict $word]} {
                set position [llength $result]
            }
            lappend result $word
        }
    }
    if {$reference eq ""} { return $result }
    if {![dict exists $::references $reference]} {
        error "handoff_sdc: $name refers to [get_full_name $reference], which at_mean_arrival did not give"
    }

    set mean  [lindex [dict get $::references $reference] 1]
    set delay [lindex $result $position]
    set delay [format %.1f [expr {$name eq "set_input_delay" ? $delay + $mean : $delay - $mean}]]
    if {$name eq "set_output_delay"} {
        set clock [lindex $result [lsearch -exact $result -clock]+1]
        set clock [get_name [expr {[is_objects $clock] ? $clock : [get_clocks $clock]}]]
        set ports [lindex $result $position+1]
        foreach port $ports {
            if {[dict exists $::referred_outputs $port] && [dict get $::referred_outputs $port] ne $clock} {
                error "handoff_sdc: [get_full_name $port] has output delays of two clocks"
            }
            dict set ::referred_outputs $port $clock
        }
        dict lappend ::referred_texts $clock [word_text $ports]
    }
    return [lreplace $result $position $position $delay]
}

proc lowered_bound {name arguments mean} {
    set valued {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through -comment}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $valued} {
            incr index
        } elseif {[string is double -strict $word]} {
            return [lreplace $arguments $index $index [format %.1f [expr {$word - $mean}]]]
        }
    }
    error "handoff_sdc: $name has no bound"
}

# A bound that ignores clock latency meets an output delay without the
# reference pin's arrival, which the number now holds, so a bound to such an
# output is lowered by the same mean. A bound to a clock gets a second,
# lowered one to the clock's mean-referred outputs, which takes priority
# there, wherever a path reaches them. Returns the argument lists of the
# constraints to set.
proc path_delay_arguments {name arguments} {
    set to [lsearch -exact $arguments -to]
    if {"-ignore_clock_latency" ni $arguments || $to < 0} { return [list $arguments] }
    set ends  [lindex $arguments $to+1]
    set kinds [lsort -unique [lmap item $ends { regsub {^_[0-9a-f]+_p_} $item {} }]]

    if {$kinds eq "Clock"} {
        set result [list $arguments]
        foreach clock [lmap item $ends { get_name $item }] {
            if {![dict exists $::referred_texts $clock]} continue
            set ports [dict keys [dict filter $::referred_outputs value $clock]]
            set query [list -to $ports -path_delay [expr {$name eq "set_max_delay" ? "max" : "min"}]]
            if {[lsearch -exact $arguments -from] >= 0} {
                lappend query -from [lindex $arguments [lsearch -exact $arguments -from]+1]
            }
            if {![llength [uplevel #0 [linsert $query 0 find_timing_paths]]]} continue
            dict set ::query_text $ports "\[list [join [lsort -unique [dict get $::referred_texts $clock]]]\]"
            lappend result [lowered_bound $name [lreplace $arguments $to+1 $to+1 $ports] [dict get $::means $clock]]
        }
        return $result
    }

    set clocks [lsort -unique [lmap port $ends {
        expr {[dict exists $::referred_outputs $port] ? [dict get $::referred_outputs $port] : "none"}
    }]]
    if {$clocks eq "none"} { return [list $arguments] }
    if {[llength $clocks] != 1} {
        error "handoff_sdc: $name -to mixes outputs of different or no mean-referred delays"
    }
    return [list [lowered_bound $name $arguments [dict get $::means $clocks]]]
}

proc file_text {path} {
    if {![dict exists $::file_texts $path]} {
        set channel [open $path]
        dict set ::file_texts $path [split [read $channel] \n]
        close $channel
    }
    return [dict get $::file_texts $path]
}

# The section title and the comment right above a command go with it
proc context {frame} {
    if {![dict exists $frame file] || ![dict exists $frame line]} { return }
    set path [dict get $frame file]
    set line [dict get $frame line]
    set lines [file_text $path]
    set rule {^# -{20,}$}

    set title {}
    for {set index [expr {$line - 2}]} {$index >= 2} {incr index -1} {
        if {[regexp $rule [lindex $lines $index]] && [regexp $rule [lindex $lines $index-2]]} {
            set title [lindex $lines $index-1]
            break
        }
    }
    set first [expr {$line - 1}]
    while {$first > 0 && [regexp {^\s*#} [lindex $lines $first-1]] && ![regexp {^\s*# [-=]{20,}} [lindex $lines $first-1]]} {
        incr first -1
    }
    set comment [lmap text [lrange $lines $first [expr {$line - 2}]] { string trimleft $text }]

    lassign $::last_place last_path last_line
    set apart [expr {$path ne $last_path || $line > $last_line + 1}]
    if {$title ne "" && $title ne $::last_title} {
        lappend ::body "" [lindex $lines $index-2] $title [lindex $lines $index-2]
        set ::last_title $title
    }
    if {[llength $comment] && [list $path $first] ni $::shown} {
        lappend ::shown [list $path $first]
        lappend ::body "" {*}$comment
    } elseif {$apart} {
        lappend ::body ""
    }
    set ::last_place [list $path $line]
}

# The constraint is applied in its hand-off form, so that a figure that
# the file derives from the timer (the partition's feed-through bound)
# follows the delays as written
proc record {name frame arguments} {
    switch -- $name {
        set_input_delay - set_output_delay { set constraints [list [port_delay_arguments $name $arguments]] }
        set_max_delay - set_min_delay      { set constraints [path_delay_arguments $name $arguments] }
        default                            { set constraints [list $arguments] }
    }
    context $frame
    foreach arguments $constraints {
        uplevel #0 [linsert $arguments 0 $name]
        lappend ::body [join [lmap word [linsert $arguments 0 $name] { word_text $word }]]
    }
    return
}

# The command's own file is sourced here, so that its procedures act on
# this session; every other file is read into the recording
proc source_file {path} {
    if {[file normalize $path] eq [file normalize $::env(HELPER)]} {
        uplevel #0 [list source $path]
        return 1
    }
    return 0
}

set child [interp create]
interp alias $child ::handoff_record  {} record
interp alias $child ::handoff_query   {} query
interp alias $child ::handoff_helper  {} source_file
interp alias $child ::at_mean_arrival {} mean_reference
foreach name {mean_clock_arrival get_full_name get_name get_property} {
    interp alias $child ::$name {} $name
}
foreach name $constraint_commands {
    interp eval $child [list proc ::$name {args} "::handoff_record $name \[info frame -1\] \$args"]
}
foreach name $query_commands {
    interp eval $child [list proc ::$name {args} "::handoff_query $name \$args"]
}
interp eval $child {
    rename ::source ::handoff_source
    proc ::source {path} {
        if {![::handoff_helper $path]} {
            uplevel #0 [list ::handoff_source $path]
        }
    }
}

if {[catch {interp eval $child [list source $::env(SDC)]} message]} {
    puts "handoff_sdc: $::env(SDC): $message"
    puts [interp eval $child {set ::errorInfo}]
    exit 1
}

# --------------------------------------------------------------------------
# Hand-off file
# --------------------------------------------------------------------------

if {![dict size $means]} { error "handoff_sdc: $::env(SDC) refers no port delay to a mean clock arrival" }
set text [join $body \n]
if {[regexp {_[0-9a-f]+_p_[A-Za-z]+} $text handle]} { error "handoff_sdc: object $handle left in the file" }

set rule_line [string repeat = 74]
set header [list \
    "# $rule_line" \
    "# [file tail $::env(OUT)] : $level constraints, $mode mode at $corner" \
    "# $rule_line" \
    "" \
    "# Written by scripts/handoff_sdc.tcl from $::env(SDC)" \
    "# on the layout $::env(DEF) at $corner. Each input delay is its budget" \
    "# plus the mean arrival of its clock at the registers, and each output" \
    "# delay its budget less that mean, so that both count from the clock's" \
    "# edge at the clock port. The means at $corner:" \
    "#"]
dict for {clock mean} $means {
    lappend header [format "#   %-10s %8.1f ps" $clock $mean]
    puts [format "mean arrival %s %s %s %.1f ps" $mode $corner $clock $mean]
}
lappend header "" "set_units -time ps -capacitance fF"

set footer [list "" "# The clock tree is built, so every clock is propagated." "set_propagated_clock \[all_clocks\]"]

set channel [open $::env(OUT).new w]
puts $channel [join [concat $header $body $footer] \n]
close $channel
file rename -force $::env(OUT).new $::env(OUT)
puts "wrote $::env(OUT)"
