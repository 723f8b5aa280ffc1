# Late clock arrival at a register's clock pin, per clock, from the clock edge that the register acts on
# Registers on the inverted clock count from the falling edge.

proc active_edge {vertex} {
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

proc latencies {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator [active_edge $vertex] max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $edge])}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}
