# port registers after routing
# Sign-off holds the registers on port paths within 0.5 ns of their clock's mean arrival at every corner. The ECO
# round balances them before its clock nets are split and routed on the upper layers, which moves whole subtrees: on
# a0-make-7's ECO result, mesh write-data registers under the split drivers of clknet_4_0_0_clk_regs came out up to
# 0.77 ns early and coordinate port registers behind their gate clones up to 0.56 ns late. A late register's clock
# gate or leaf buffer takes its clock from one level up the tree, unless that brings another of its registers out
# early, and an early one's gets a clkbuf_2 in front of it.
# A register's arrival is taken midway between its early and late arrival, as the clock's mean is ('signoff help
# timing'). The late arrival alone, as these procedures first took it, reads about 0.19 ns later at ss where the
# tree's latency is near 4 ns, since the SDC's derates part early and late: after a0-make-7's patch round, which had
# left every port register within 0.4 ns on it, sign-off found 13 of 391 more than 0.5 ns early (u_miss_link/miss_valid
# at 3.800 ns, midway between 3.610 and 3.990 ns, against a mean of 4.357 ns).
proc mid_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc port_gaps {pins} {
    set means [dict create clk [mean_clock_arrival clk] lite_clk [mean_clock_arrival lite_clk]]
    set gaps [dict create]
    foreach name $pins {
        set pin [get_pins $name]
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        dict set gaps $name [expr {[mid_arrival $pin] - [dict get $means $clock]}]
    }
    return $gaps
}

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
        return CLK
    }
    if {[regexp {__clk(buf|inv)_|__buf_} $master]} {
        return A
    }
    return ""
}

proc balance_port_registers {block summary window rounds prefix} {
    set port_pins [port_clock_pins]
    set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    for {set round 0} {$round < $rounds} {incr round} {
        set acted [dict create]
        set late 0
        set early 0
        dict for {name gap} [port_gaps $port_pins] {
            if {abs($gap) <= $window} continue
            set driver [net_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            set input [clock_input $inst]
            if {$input eq "" || [dict exists $acted [$inst getName]]} continue
            dict set acted [$inst getName] 1
            set clock_iterm [$inst findITerm $input]
            set clock_net [$clock_iterm getNet]
            set mean [expr {[mid_arrival [get_pins $name]] - $gap}]
            if {$gap > 0} {
                set upper [net_driver $clock_net]
                if {$upper eq "" || [clock_input [$upper getInst]] ne "A"} continue
                set upper_net [[[$upper getInst] findITerm A] getNet]
                set step [expr {[mid_arrival [get_pins [$inst getName]/$input]] - \
                    [mid_arrival [get_pins [[$upper getInst] getName]/A]]}]
                set earliest Inf
                foreach sink [sink_iterms [$driver getNet]] {
                    set pin [get_pins -quiet [[$sink getInst] getName]/[[$sink getMTerm] getName]]
                    if {$pin ne ""} {
                        set earliest [expr {min($earliest, [mid_arrival $pin])}]
                    }
                }
                if {$earliest - $step - $mean < -$window} continue
                $clock_iterm disconnect
                $clock_iterm connect $upper_net
                incr late
            } else {
                set stem [string map {\\ {} / _ . _ [ _ ] _ $ _} [$inst getName]]_${prefix}_port_$round
                set buffer [odb::dbInst_create $block $port_master $stem]
                set delayed [odb::dbNet_create $block ${stem}_clock]
                $delayed setSigType CLOCK
                [$buffer findITerm A] connect $clock_net
                [$buffer findITerm X] connect $delayed
                $clock_iterm disconnect
                $clock_iterm connect $delayed
                $buffer setLocation {*}[$inst getLocation]
                $buffer setPlacementStatus PLACED
                incr early
            }
        }
        puts $summary "port registers, round $round: $late clock drivers moved up, $early delayed"
        if {!($late + $early)} break
    }
    set outside 0
    dict for {name gap} [port_gaps $port_pins] {
        if {abs($gap) > $window} {
            incr outside
            puts [format "port register %s at %+.3f ns from its clock's mean" $name $gap]
        }
    }
    puts $summary "[llength $port_pins] port registers, $outside more than $window ns from the mean at ss"
}
