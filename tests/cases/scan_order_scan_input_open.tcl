# First moved flop of the order with its scan input open

set after [scan_trace_chains]
set opened ""
dict for {chain trace} $after {
    set flops [lindex $trace 0]
    set old_flops [lindex [dict get $before $chain] 0]
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[lindex $flops $index] ne [lindex $old_flops $index]} {
            set opened [lindex $flops $index]
            break
        }
    }
    if {$opened ne ""} {
        break
    }
}
if {$opened eq ""} {
    error "scan order: the case finds no moved flop"
}
[$opened findITerm SCD] disconnect
puts "expected fault: chain $chain: the chain stops after $index flops"
puts "expected fault: 1 scan flops with the scan input open, such as [$opened getName]"
