# Port timing of the block for the check of its Liberty model (scripts/check_model.py).
# One mode and one corner a session, on one of two sides:
#   MODEL_CHECK_SIDE=netlist  the block's netlist with its extracted parasitics under constraints/MODE.sdc,
#       read with the libraries and settings with which flow/views.tcl writes the model
#   MODEL_CHECK_SIDE=model  a wrapper around the Liberty cell, under the constraints that check_model.py
#       carries over from the netlist session's (clocks at ports, loads, case analysis, exceptions
#       between ports and clocks)
# Both sides time every port with zero input and output delays against the clock at the port (a
# generated clock counts as the port clock it is generated from), so that each figure is the block's
# own: the worst setup and hold slack of the paths that start at an input, and the late and early
# arrival at an output after its clock's edge.
# Files written to MODEL_CHECK_OUT: timing.txt on both sides; on the netlist side also ports.txt,
# delays.txt (the port delays and generated clocks as the constraints give them) and boundary.sdc.
source flow/settings.tcl
set_thread_count $::env(MODEL_CHECK_THREADS)

set side $::env(MODEL_CHECK_SIDE)
set mode $::env(MODEL_CHECK_MODE)
set corner $::env(MODEL_CHECK_CORNER)
set out $::env(MODEL_CHECK_OUT)
file mkdir $out
define_corners $corner

# the full name of an object, or the word itself when it names none
proc object_name {object} {
    if {[catch {get_full_name $object} name]} {
        return $object
    }
    return $name
}

# the names of the ports in a list of ports and patterns
proc port_names {items} {
    lmap port [get_ports $items] {get_full_name $port}
}

# options of set_input_delay and set_output_delay: those with a value, and flags
set delay_valued {-clock -reference_pin}
set delay_flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}

# {side clock reference value flags ports} of a port delay as the constraints give it
proc parse_delay {kind words} {
    global delay_valued delay_flags
    set clock ""
    set reference ""
    set flags {}
    set positional {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $delay_valued} {
            incr i
            if {$word eq "-clock"} {
                set clock [get_name [get_clocks [lindex $words $i]]]
            } else {
                set reference [get_full_name [get_pins [lindex $words $i]]]
            }
        } elseif {$word in $delay_flags} {
            lappend flags $word
        } else {
            lappend positional $word
        }
    }
    if {[llength $positional] != 2} {
        error "check_model: cannot read $kind $words"
    }
    lassign $positional value ports
    return [list $kind $clock $reference $value $flags [port_names $ports]]
}

# {name source master_clock plain targets} of a generated clock; plain when its edges are its source's
proc parse_generated {words} {
    set name ""
    set source ""
    set master ""
    set plain 1
    set targets {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -name { set name [lindex $words [incr i]] }
            -source { set source [join [lmap item [lindex $words [incr i]] {object_name $item}]] }
            -master_clock { set master [get_name [get_clocks [lindex $words [incr i]]]] }
            -divide_by - -multiply_by {
                if {[lindex $words [incr i]] != 1} { set plain 0 }
            }
            -duty_cycle - -edges - -edge_shift { incr i; set plain 0 }
            -invert { set plain 0 }
            -combinational - -add {}
            default { set targets [lmap item $word {object_name $item}] }
        }
    }
    return [list $name $source $master $plain $targets]
}

# report_arrival and report_slack lines as {clock edge rise_early rise_late fall_early fall_late}, with
# clock and edge - where no clock launches; a line of another form is kept whole, to fail the check
proc clock_edges {command pin} {
    with_output_to_variable text [list $command -digits 3 $pin]
    set rows {}
    foreach line [split [string trim $text] "\n"] {
        set line [string trim $line]
        if {[regexp {^(?:\((\S+) ([v^])\) )?r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge re rl fe fl]} {
            if {$clock eq ""} {
                set clock -
                set edge -
            }
            lappend rows [list $clock $edge $re $rl $fe $fl]
        } elseif {$line ne ""} {
            lappend rows [list unread $line]
        }
    }
    return $rows
}

if {$side eq "netlist"} {
    # the corner's libraries, the netlist and its parasitics, as flow/views.tcl has them
    source scripts/corner_libraries.tcl
    read_corner_libraries $corner
    read_verilog $::env(MODEL_CHECK_NETLIST)
    link_design $design_top
    read_spef $::env(MODEL_CHECK_SPEF)

    # constraints, with the settings of the model's session
    # The port delays are taken down as the constraints give them and set after them, at zero and
    # against the clock at the port; the generated clocks are taken down with their sources.
    set delays {}
    set generated {}
    rename set_input_delay model_check_set_input_delay
    rename set_output_delay model_check_set_output_delay
    rename create_generated_clock model_check_create_generated_clock
    proc set_input_delay {args} { lappend ::delays [parse_delay in $args] }
    proc set_output_delay {args} { lappend ::delays [parse_delay out $args] }
    proc create_generated_clock {args} {
        lappend ::generated [parse_generated $args]
        model_check_create_generated_clock {*}$args
    }
    set ::model_without_drivers 1
    set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast} $corner]
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_CHECK_SDC)
    set_propagated_clock [all_clocks]
    foreach command {set_input_delay set_output_delay create_generated_clock} {
        rename $command {}
        rename model_check_$command $command
    }

    # clocks at ports, and each plain generated clock's clock at the port it is generated from
    set port_clock {}
    set clock_of_port {}
    foreach clock [all_clocks] {
        set sources [lmap source [get_property $clock sources] {object_name $source}]
        if {![get_property $clock is_generated] && [llength $sources] == 1 \
                && [llength [get_ports -quiet [lindex $sources 0]]] == 1} {
            dict set port_clock [get_name $clock] [get_name $clock]
            dict set clock_of_port [lindex $sources 0] [get_name $clock]
        }
    }
    foreach clock $generated {
        lassign $clock name source master plain targets
        if {!$plain} continue
        if {$master ne "" && [dict exists $port_clock $master]} {
            dict set port_clock $name $master
        } elseif {$master eq "" && [dict exists $clock_of_port $source]} {
            dict set port_clock $name [dict get $clock_of_port $source]
        }
    }

    set stream [open $out/delays.txt w]
    puts $stream "# generated clocks: genclock NAME SOURCE MASTER PLAIN PORT_CLOCK TARGETS"
    foreach clock $generated {
        lassign $clock name source master plain targets
        set to [expr {[dict exists $port_clock $name] ? [dict get $port_clock $name] : "-"}]
        puts $stream [list genclock $name $source [expr {$master eq "" ? "-" : $master}] $plain $to {*}$targets]
    }
    # reference pins with their clock arrival: refpin PIN CLOCK EDGE RISE_EARLY RISE_LATE FALL_EARLY FALL_LATE
    set references {}
    foreach delay $delays {
        set reference [lindex $delay 2]
        if {$reference ne "" && $reference ni $references} {
            lappend references $reference
            foreach row [clock_edges report_arrival [get_pins $reference]] {
                puts $stream [list refpin $reference {*}$row]
            }
        }
    }
    # port delays as the constraints give them: delay SIDE CLOCK TIMED_CLOCK REFERENCE VALUE FLAGS PORT
    foreach delay $delays {
        lassign $delay kind clock reference value flags ports
        set timed [expr {[dict exists $port_clock $clock] ? [dict get $port_clock $clock] : $clock}]
        foreach port $ports {
            puts $stream [list delay $kind $clock $timed [expr {$reference eq "" ? "-" : $reference}] $value $flags $port]
        }
    }
    close $stream

    # zero port delays against the clock at the port
    foreach delay $delays {
        lassign $delay kind clock reference value flags ports
        set timed [expr {[dict exists $port_clock $clock] ? [dict get $port_clock $clock] : $clock}]
        set command [dict get {in set_input_delay out set_output_delay} $kind]
        $command 0 -clock [get_clocks $timed] {*}$flags [get_ports $ports]
    }

    # the block's ports, and the constraints as set, for the wrapper's
    set stream [open $out/ports.txt w]
    set clock_ports [dict keys $clock_of_port]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        puts $stream [list port $name [get_property $port direction] [expr {$name in $clock_ports ? "clock" : "data"}]]
    }
    close $stream
    write_sdc $out/boundary.sdc
} else {
    # the Liberty cell alone in a wrapper with the block's ports
    read_liberty $::env(MODEL_CHECK_LIB)
    read_verilog $::env(MODEL_CHECK_WRAPPER)
    link_design $::env(MODEL_CHECK_WRAPPER_TOP)
    read_sdc $::env(MODEL_CHECK_SDC)
}

# timing.txt
#   in PORT SETUP_RISE SETUP_FALL HOLD_RISE HOLD_FALL LATE_ARRIVAL EARLY_ARRIVAL
#       the port's worst setup (max) and hold (min) slack for a rising and a falling input, and the data
#       arrival at the end of its worst late and early path (the delay that the slacks stand for)
#   out PORT LATE_RISE LATE_FALL EARLY_RISE EARLY_FALL
#       the late (max) and early (min) arrival at the port, rising and falling, over its clock edges
#   edge PORT CLOCK EDGE RISE_EARLY RISE_LATE FALL_EARLY FALL_LATE
#       the same per clock edge: slacks at an input, arrivals at an output
#   loads PORT COUNT (an input) or sources PORT COUNT (an output): for a port without any figure,
#       the pins on its net, or the registers and inputs that reach it, to tell an unconnected or
#       constant port from one that the constraints leave out
#   pin PORT PIN: the model pin that the wrapper's port reaches (model side)
set stream [open $out/timing.txt w]
puts $stream "# $side $mode $corner"
foreach port [all_inputs] {
    set name [get_full_name $port]
    set row [list in $name]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend row [get_property $port $property]
    }
    foreach delay {max min} {
        set arrival INF
        foreach end [find_timing_paths -from $port -path_delay $delay -group_path_count 1] {
            set value [get_property [lindex [get_property $end points] end] arrival]
            if {$arrival eq "INF" || ($delay eq "max" ? $value > $arrival : $value < $arrival)} {
                set arrival $value
            }
        }
        lappend row $arrival
    }
    puts $stream $row
    if {[lsearch -regexp -not [lrange $row 2 5] {^-?INF$}] < 0} {
        puts $stream [list loads $name [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]]
    }
    foreach edge [clock_edges report_slack $port] {
        puts $stream [list edge $name {*}$edge]
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set edges [clock_edges report_arrival $port]
    # late arrivals are the latest over the clock edges, early ones the earliest
    set row [list out $name]
    foreach {index pick} {3 max 5 max 2 min 4 min} {
        set values [lsearch -all -inline -regexp [lmap edge $edges {lindex $edge $index}] {^-?[0-9.]+$}]
        lappend row [expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : "INF"}]
    }
    puts $stream $row
    if {[llength [lsearch -all -regexp [lrange $row 2 5] {^-?[0-9.]+$}]] == 0} {
        set sources [lsearch -all -inline -not -exact \
            [lmap pin [get_fanin -to $port -startpoints_only -flat] {get_full_name $pin}] $name]
        puts $stream [list sources $name [llength $sources]]
    }
    foreach edge $edges {
        puts $stream [list edge $name {*}$edge]
    }
}
if {$side eq "model"} {
    foreach port [concat [all_inputs] [all_outputs]] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
            puts $stream [list pin [get_full_name $port] [get_full_name $pin]]
        }
    }
}
puts $stream "end"
close $stream
