# PATH DELAYS
# A bound's arc is written without the clock latency, so every bound must
# ignore it, as the block's SDCs write them.
set sdc_copy [file rootname $model]_[pid].sdc
write_sdc -no_timestamp $sdc_copy
set channel [open $sdc_copy]
set constraints [read $channel]
close $channel
file delete $sdc_copy
foreach line [split $constraints \n] {
    if {[regexp {^set_(max|min)_delay } $line] && [string first -ignore_clock_latency $line] < 0} {
        error "[file tail $model]: a bound that counts clock latency has no arc here: $line"
    }
}

# MARGINS
# Setup is the data delay from the pin less the capture clock's latency plus
# the register's setup, and hold the reverse, the worst over the endpoints as
# write_timing_model counts them. A bound's arc is its data delay and check
# alone. Keys: port, clock pin, clock edge, setup or hold, data edge. Under
# each key the worst is kept apart for bounds and for register checks, since
# only the latter take the clock pin's drive into account below.
proc check_margins {port} {
    set margins {}
    foreach data_edge {rise fall} {
        foreach bound {max min} {
            set ends [find_timing_paths -${data_edge}_from $port -path_delay $bound \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_unconstrained] || [$end is_output_delay]} {
                    continue
                }
                if {[$end is_path_delay] && $bound eq "min"} {
                    error "[get_full_name $port]: set_min_delay has no arc in the model"
                }
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set clocked [expr {![$end is_path_delay]}]
                set latency [expr {$clocked ? [$end target_clk_delay] : 0.0}]
                set value [expr {$bound eq "max" ? $data - $latency + [$end margin]
                                                 : $latency - $data + [$end margin]}]
                set edge [$end target_clk_edge]
                set clock_pin [get_full_name [get_property [$edge clock] sources]]
                set key [list [get_full_name $port] $clock_pin [$edge transition] \
                    [expr {$bound eq "max" ? "setup" : "hold"}] $data_edge]
                if {![dict exists $margins $key $clocked] || $value > [dict get $margins $key $clocked]} {
                    dict set margins $key $clocked $value
                }
            }
        }
    }
    return $margins
}

set clock_pins {}
foreach clock [all_clocks] {
    lappend clock_pins {*}[get_full_name [get_property $clock sources]]
}
set margins {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_pins} {
        set margins [dict merge $margins [check_margins $port]]
    }
}

# PIN DRIVE
# The SDC's driving cells stay in this session, so the pins' slews and the
# port nets' RC are those of flat timing. OpenSTA puts a driver's delay on the
# port net's wire arcs, and a chip's analysis adds it again, into the model
# pin's lumped capacitance. Each port net is therefore loaded with exactly its
# Liberty capacitance and no RC, and the delay to its first load comes off the
# arcs. A chip that drives the pin with the SDC's cell then gets flat timing.
set channel [open $model]
set lines [split [read $channel] \n]
close $channel

set capacitances {}
set pin ""
foreach line $lines {
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$pin ne "" && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
        dict set capacitances $pin $capacitance
    }
}

set driven [lsort -unique [concat $clock_pins [lmap key [dict keys $margins] {lindex $key 0}]]]
foreach name $driven {
    if {![dict exists $capacitances $name]} {
        error "[file tail $model]: pin $name has no capacitance"
    }
    set net [[[sta::get_port_pin [get_ports $name]] term] net]
    set_load -subtract_pin_load [dict get $capacitances $name] $net
}

# Keys: pin, rise or fall, max or min
proc pin_drive {names} {
    set drive {}
    foreach name $names {
        set pin [sta::get_port_pin [get_ports $name]]
        set net [[$pin term] net]
        set load ""
        foreach candidate [get_pins -of_objects $net] {
            if {[$candidate is_load]} {
                set load $candidate
                break
            }
        }
        if {$load eq ""} {
            error "port $name drives no pin"
        }
        foreach edge {rise fall} {
            foreach bound {max min} {
                set delay [expr {[get_property $load arrival_${bound}_$edge]
                                 - [get_property $pin arrival_${bound}_$edge]}]
                if {!($delay >= 0.0 && $delay < 5.0)} {
                    error "port $name: no drive delay to [get_full_name $load] ($edge $bound: $delay)"
                }
                dict set drive $name $edge $bound $delay
            }
        }
    }
    return $drive
}
set drive [pin_drive $driven]

# A chip derates the clock-to-output arcs and the clock tree latency itself,
# so those lose the clock pin's drive without derates.
foreach derate {early late} {
    set_timing_derate -$derate 1.0 -cell_delay
    set_timing_derate -$derate 1.0 -net_delay
}
set nominal_drive [pin_drive $clock_pins]

# A register check's data and clock both reach the block through a driver.
# Setup takes the late data and the early clock, hold the reverse.
set resolved {}
dict for {key values} $margins {
    lassign $key port clock_pin clock_edge check data_edge
    set data_bound [expr {$check eq "setup" ? "max" : "min"}]
    set clock_bound [expr {$check eq "setup" ? "min" : "max"}]
    set sign [expr {$check eq "setup" ? -1.0 : 1.0}]
    set clock_transition [expr {$clock_edge eq "^" ? "rise" : "fall"}]
    dict for {clocked value} $values {
        set value [expr {$value + $sign * [sta::time_ui_sta [dict get $drive $port $data_edge $data_bound]]}]
        if {$clocked} {
            set value [expr {$value - $sign * [sta::time_ui_sta [dict get $drive $clock_pin $clock_transition $clock_bound]]}]
        }
        if {![dict exists $resolved $key] || $value > [dict get $resolved $key]} {
            dict set resolved $key $value
        }
    }
}

# REWRITE
set pin ""
set related ""
set type ""
set table ""
set written {}
set referred 0
set output {}
foreach line $lines {
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\((?:\w+)?\) \{} $line -> table
    if {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
        if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]} {
            if {![regexp {^(rise|fall)_constraint$} $table -> data_edge]} {
                error "[file tail $model]: $check arc of $pin in table $table"
            }
            set key [list $pin $related [expr {$clock_edge eq "rising" ? "^" : "v"}] $check $data_edge]
            if {![dict exists $resolved $key]} {
                error "[file tail $model]: no path found again for the $check arc $key"
            }
            if {[dict exists $written $key]} {
                error "[file tail $model]: two arcs for $key"
            }
            dict set written $key 1
            set line $head[format %.5f [sta::time_sta_ui [dict get $resolved $key]]]$tail
        } elseif {[regexp {^(rising|falling)_edge$} $type -> clock_edge]} {
            if {[regexp {^cell_(rise|fall)$} $table]} {
                set offset [dict get $nominal_drive $related [expr {$clock_edge eq "rising" ? "rise" : "fall"}] max]
                set numbers [join [lmap number [split $numbers ,] {
                    format %.5f [expr {$number - $offset}]
                }] ,]
                set line $head$numbers$tail
                incr referred
            }
        } elseif {[regexp {^(min|max)_clock_tree_path$} $type]} {
            if {![regexp {^cell_(rise|fall)$} $table -> clock_transition]} {
                error "[file tail $model]: clock tree latency of $pin in table $table"
            }
            set offset [dict get $nominal_drive $pin $clock_transition max]
            set line $head[format %.5f [expr {$numbers - $offset}]]$tail
            incr referred
        } else {
            error "[file tail $model]: no rule to refer arc $type of $pin to the pin"
        }
    }
    regsub {^(\s*comment\s*: )"";$} $line {\1"written by write_timing_model and post-processed by flow/model_checks.tcl, with the check arcs timed under the OCV derates and every arc taken from the pin behind the SDC's driving cell";} line
    lappend output $line
}
foreach key [dict keys $resolved] {
    if {![dict exists $written $key]} {
        error "[file tail $model]: path with no arc in the model: $key"
    }
}

set channel [open $model w]
puts -nonewline $channel [join $output \n]
close $channel
puts "[file tail $model]: [dict size $written] check arcs timed with derates, $referred tables referred to the pin"
