# =============================================================================
# handoff_sdc.tcl : stand-alone constraints of one level, mode and corner
# =============================================================================

source [file dirname [info script]]/handoff_setup.tcl

set sdc_file $::env(SDC)
set output   $::env(HANDOFF_SDC)

# -----------------------------------------------------------------------------
# Port delay record
# -----------------------------------------------------------------------------
# Every port delay is recorded as it is set, under the number of the command
# being read, so that its line can be rewritten once the clock tree is timed.
set delay_records {}
set command_number 0

proc record_delay {direction words} {
    global delay_records command_number
    set clock ""
    set reference ""
    set sides {}
    set values {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -clock         { set clock [lindex $words [incr index]] }
            -reference_pin { set reference [lindex $words [incr index]] }
            -max - -min    { lappend sides [string range $word 1 end] }
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    error "port delay option $word is not handled"
                }
                lappend values $word
            }
        }
    }
    if {$reference ne "" && [llength $sides] != 1} {
        error "a port delay with a reference pin needs exactly one of -max and -min"
    }
    if {$clock ne ""} {
        set clock [get_name [get_clocks $clock]]
    }
    lassign $values delay objects
    dict set delay_records $command_number [dict create direction $direction clock $clock \
        reference $reference side [lindex $sides 0] delay $delay ports $objects]
}

foreach {command direction} {set_input_delay input set_output_delay output} {
    rename ::$command ::project_$command
    proc ::$command {args} [format {
        record_delay %s $args
        uplevel 1 [list ::project_%s {*}$args]
    } $direction $command]
}

# -----------------------------------------------------------------------------
# Reading the project's constraints
# -----------------------------------------------------------------------------
# The files are read command by command, as the timer reads them. Each
# command becomes an entry: copied as it stands, dropped, or a port delay to
# be rewritten. A constraints file that another one sources is written in
# place. Other sourced files and procedures are run but not written, and a
# variable that holds a clock with its reference register is dropped too.
set arrival_variables {}
set helper_files {}

# A dropped command takes the comment lines right above it along, up to a
# section title.
proc drop_comments {entries} {
    while {[llength $entries] > 0} {
        lassign [lindex $entries end] kind text
        if {$kind ne "copy" || ![regexp {^\s*#} $text] || [regexp {^# -{20,}$} $text]} break
        set entries [lrange $entries 0 end-1]
    }
    return $entries
}

proc read_constraints {file} {
    global command_number arrival_variables helper_files
    set entries {}
    set previous_script [info script]
    info script $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle

    # The banner gives way to the generated file's own.
    while {[llength $lines] > 0 && [string match "#*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }

    set command ""
    foreach line $lines {
        append command $line \n
        if {![info complete $command]} continue
        set text [string trimright $command \n]
        set command ""
        set trimmed [string trim $text]
        incr command_number

        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            lappend entries [list copy $text]
            continue
        }
        set word [lindex [regexp -inline {^\S+} $trimmed] 0]

        if {$word eq "source"} {
            set target [uplevel #0 "list [string range $trimmed 6 end]"]
            if {[file extension $target] eq ".sdc"} {
                lappend entries [list file [file tail $target]]
                lappend entries {*}[read_constraints $target]
            } else {
                uplevel #0 [list source $target]
                lappend helper_files $target
                set entries [drop_comments $entries]
            }
            continue
        }

        uplevel #0 $text
        if {$word eq "proc"} {
            set entries [drop_comments $entries]
            continue
        }
        if {[regexp {^set\s+(\w+)\s+\[} $trimmed -> variable]} {
            set value [set ::$variable]
            if {[lindex $value 0] eq "-clock" && ([llength $value] == 2 || [lindex $value 2] eq "-reference_pin")} {
                lappend arrival_variables $variable
                set entries [drop_comments $entries]
                continue
            }
        }
        if {$word in {set_input_delay set_output_delay}} {
            lappend entries [list delay $command_number $text]
        } else {
            lappend entries [list copy $text]
        }
    }
    info script $previous_script
    return $entries
}

set known_procedures [info procs]
set entries [read_constraints $sdc_file]
set helper_procedures {}
foreach name [info procs] {
    if {$name ni $known_procedures} {
        lappend helper_procedures $name
    }
}

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------
# Early and late clock arrival at the reference register, counted from the
# clock's rising edge.
proc reference_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    return [list [expr {$early - $edge}] [expr {$late - $edge}]]
}

# The clock paths that the reference register shares with a port's own
# registers lose their pessimism in the project's timing, and plain delays
# cannot carry that credit, which differs from one register to the next.
# Each port's delay therefore takes the credit that makes its worst path
# under the plain delay equal its worst path under the project's: the worst
# slack, less the worst slack with every path's credit taken out. A port
# without a path of that kind gets none.
proc shared_path_credit {direction side port} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $through $port -path_delay $side -group_path_count 1000 \
                  -endpoint_path_count 1000 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        return ""
    }
    set worst      ""
    set worst_bare ""
    foreach end $ends {
        set slack [get_property $end slack]
        set bare  [expr {$slack - abs([sta::time_sta_ui [$end crpr]])}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$worst_bare eq "" || $bare < $worst_bare} {
            set worst_bare $bare
        }
    }
    return [expr {$worst - $worst_bare}]
}

# The budget moved by the reference register's arrival: late for input
# maximum and output minimum, early otherwise.
proc plain_value {direction side delay early late credit} {
    switch -- $direction,$side {
        input,max  { return [expr {$delay + $late  - $credit}] }
        input,min  { return [expr {$delay + $early + $credit}] }
        output,max { return [expr {$delay - $early - $credit}] }
        output,min { return [expr {$delay - $late  + $credit}] }
    }
}

set references {}
dict for {number record} $delay_records {
    set pin [dict get $record reference]
    if {$pin eq ""} continue
    set clock [dict get $record clock]
    if {![dict exists $references $clock]} {
        dict set references $clock [list $pin {*}[reference_arrival $clock $pin]]
    }
    lassign [dict get $references $clock] reference_pin early late
    if {$pin ne $reference_pin} {
        error "$clock has two reference registers"
    }

    # Ports with the same plain delay form a group, and the largest group
    # keeps the command's own port list. Ports without a path stay with it.
    set direction [dict get $record direction]
    set side      [dict get $record side]
    set delay     [dict get $record delay]
    set groups {}
    foreach port [dict get $record ports] {
        set credit [shared_path_credit $direction $side $port]
        if {$credit eq ""} continue
        set plain [plain_value $direction $side $delay $early $late $credit]
        dict lappend groups [format %.2f $plain] [get_full_name $port]
    }
    if {[dict size $groups] == 0} {
        dict set groups [format %.2f [plain_value $direction $side $delay $early $late 0.0]] {}
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 \
                    [concat {*}[lmap {value ports} $groups { list $value [llength $ports] }]]]
    set base [lindex $ranked 0]
    dict set delay_records $number plain $base
    dict set delay_records $number overrides [dict remove $groups $base]
}

# -----------------------------------------------------------------------------
# Rewritten port delays
# -----------------------------------------------------------------------------
# The command keeps its ports and takes the plain delay of its largest group.
# Ports whose registers share more of the reference register's clock path
# follow with their own delay, which replaces the first.
proc plain_delay {number text} {
    global delay_records arrival_variables
    set record [dict get $delay_records $number]
    if {![dict exists $record plain]} {
        return [list $text]
    }
    set clock [dict get $record clock]
    set side  [dict get $record side]
    set count 0
    foreach variable $arrival_variables {
        incr count [regsub -all "\\{\\*\\}\\\$$variable\\M" $text "-clock $clock" text]
    }
    set value [format %8.2f [dict get $record plain]]
    incr count [regsub -- "-$side\\s+-?\[0-9.\]+" $text "-$side $value" text]
    if {$count != 2} {
        error "cannot rewrite port delay: $text"
    }

    set lines [list $text]
    set command [expr {[dict get $record direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
    dict for {value ports} [dict get $record overrides] {
        lappend lines [format "%-17s-clock %s -%s %8.2f \[get_ports {%s}\]" \
                           $command $clock $side $value [join [lsort -dictionary $ports]]]
    }
    return $lines
}

set body {}
foreach entry $entries {
    switch -- [lindex $entry 0] {
        copy  { lappend body [lindex $entry 1] }
        delay { lappend body {*}[plain_delay [lindex $entry 1] [lindex $entry 2]] }
        file  {
            lappend body "# [string repeat = 78]" "# From [lindex $entry 1]" "# [string repeat = 78]"
        }
    }
}

# A section left empty by dropped commands goes, and runs of blank lines
# close up.
set lines {}
for {set index 0} {$index < [llength $body]} {incr index} {
    set text [lindex $body $index]
    if {[regexp {^# -{20,}$} $text] && [regexp {^# -{20,}$} [lindex $body $index+2]]} {
        set next [expr {$index + 3}]
        while {$next < [llength $body] && [lindex $body $next] eq ""} {
            incr next
        }
        if {$next == [llength $body] || [regexp {^# [-=]{20,}$} [lindex $body $next]]} {
            set index [expr {$next - 1}]
            continue
        }
    }
    if {$text eq "" && [llength $lines] > 0 && [lindex $lines end] eq ""} continue
    lappend lines $text
}
while {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}
set body $lines

# Only plain commands may remain.
set helper_words [join [concat source proc $helper_procedures] |]
foreach text $body {
    if {[string index [string trim $text] 0] eq "#"} continue
    if {[regexp "\\m($helper_words)\\M|-reference_pin|\\{\\*\\}" $text]} {
        error "left in the hand-off constraints: $text"
    }
}

# -----------------------------------------------------------------------------
# Header
# -----------------------------------------------------------------------------
set corner_name [string toupper $corners]
set mode_name   [lindex [split [file tail $sdc_file] .] 1]
set rule        [string repeat = 78]
set header [list \
    "# $rule" \
    "# [file tail $output] : hand-off constraints, $mode_name mode, $corner_name" \
    "# $rule" \
    "" \
    "# Generated by [info script]. Do not edit." \
    "#"]
foreach {label value} [list \
        Constraints $sdc_file \
        Measured    [join $helper_files ", "] \
        Stage       [file rootname [file tail $::env(NETLIST)]] \
        Netlist     $::env(NETLIST) \
        Parasitics  $::env(SPEF) \
        Corner      $corner_name \
        Commit      $::env(SOURCE_COMMIT)] {
    lappend header [format "#   %-12s %s" $label $value]
}
lappend header \
    "#" \
    "# Every port delay counts from the clock edge at the clock port. It is the" \
    "# budget of the project's constraints moved by the clock arrival of the" \
    "# register nearest the mean arrival, which those constraints measure from:" \
    "# the late arrival for input maximum and output minimum, the early one" \
    "# otherwise. Where that register shares part of its clock path with a" \
    "# port's own registers, the project's timing removes the pessimism of that" \
    "# part, and the port's delay here gives the same credit. The delays hold at" \
    "# this corner alone, and with propagated clocks." \
    "#"
set names [lmap {clock reference} $references { get_full_name [lindex $reference 0] }]
set width [tcl::mathfunc::max 20 {*}[lmap name $names { string length $name }]]
lappend header [format "# %-12s %-*s %10s %10s" Clock $width "Reference register" "Early (ps)" "Late (ps)"]
dict for {clock reference} $references {
    lassign $reference pin early late
    lappend header [format "# %-12s %-*s %10.2f %10.2f" $clock $width [get_full_name $pin] $early $late]
}

set footer [list "" \
    "# [string repeat - 78]" "# Clock tree" "# [string repeat - 78]" \
    "# The port delays above include the tree's arrival, so the clocks are timed" \
    "# through the tree." \
    "set_propagated_clock \[all_clocks\]"]

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join [concat $header $body $footer] \n]
close $handle
puts "handoff: wrote $output"
