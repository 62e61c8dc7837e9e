# PORT REGISTERS
# The registers on port paths and their clock arrivals against their
# clock's mean, by sign-off's own measure (::clock_arrival, which the SDC
# sources): the rising edge midway between early and late, at each corner.
# Sign-off holds them within 5% of the period (44.4 ps for gclk). The
# rework and the ECO both read them.
proc port_register_names {} {
    set found {}
    set inputs [get_ports -filter "direction == input" {m_axi_* vd_* pa_* ahb_* scan_in*}]
    set outputs [get_ports -filter "direction == output" {m_axi_* vd_* pa_* ahb_* irq scan_out*}]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
    }
    return $found
}

# {instance {corner ps}} of the port registers of a clock, from its mean,
# by database name
proc port_register_offsets {clock} {
    sta::worst_slack_cmd min
    lassign [::clock_arrival::measure $clock] name pins means
    set ports [port_register_names]
    set offsets {}
    dict for {pin corners} $pins {
        set inst [[sta::sta_to_db_inst [$pin instance]] getName]
        if {![dict exists $ports $inst]} {
            continue
        }
        dict for {corner time} $corners {
            dict set offsets $inst $corner [expr {($time - [dict get $means $corner]) * 1e12}]
        }
    }
    return $offsets
}

proc worst_port_offset {offsets} {
    set worst {0.0 none none}
    dict for {inst corners} $offsets {
        dict for {corner offset} $corners {
            if {abs($offset) > abs([lindex $worst 0])} {
                set worst [list $offset $inst $corner]
            }
        }
    }
    return $worst
}

# The latest port register: {offset instance corner}
proc latest_port_register {offsets} {
    set latest {-1e6 none none}
    dict for {inst corners} $offsets {
        dict for {corner offset} $corners {
            if {$offset > [lindex $latest 0]} {
                set latest [list $offset $inst $corner]
            }
        }
    }
    return $latest
}

# The earliest port register: {offset instance corner}
proc earliest_port_register {offsets} {
    set earliest {1e6 none none}
    dict for {inst corners} $offsets {
        dict for {corner offset} $corners {
            if {$offset < [lindex $earliest 0]} {
                set earliest [list $offset $inst $corner]
            }
        }
    }
    return $earliest
}
