# Crossed scan chains and a chain ending on a first stage

# Find the flop that drives a scan output, through any buffers
proc last_flop {chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver == "NULL" || [$driver findITerm SCD] != "NULL"} {
            return $driver
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

# Swap the last flops of chains 0 and 14, so that both cross between core_clk and dn_fclk
set core_last [[last_flop 0] findITerm SCD]
set down_last [[last_flop 14] findITerm SCD]
set core_net [$core_last getNet]
set down_net [$down_last getNet]
$core_net setDoNotTouch 0
$down_net setDoNotTouch 0
$core_last disconnect
$down_last disconnect
$core_last connect $down_net
$down_last connect $core_net

# Take the first stage of the core reset synchronizer out of its chain
set stage ""
foreach inst [$block getInsts] {
    if {[string match "u_core_reset*stage1*" [$inst getName]]} {
        set stage $inst
    }
}
set before [[$stage findITerm SCD] getNet]
set after [[$stage findITerm Q] getNet]

# Free the synchronizer's nets, which the flow keeps from repair
$before setDoNotTouch 0
$after setDoNotTouch 0
foreach iterm [$after getITerms] {
    if {[[$iterm getMTerm] getName] == "SCD"} {
        $iterm disconnect
        $iterm connect $before
    }
}

# Put it at the end of chain 13
set port [$block findBTerm "scan_out\[13\]"]
set chain_end [$port getNet]
$chain_end setDoNotTouch 0
$port disconnect
[$stage findITerm SCD] disconnect
[$stage findITerm SCD] connect $chain_end
$port connect $after
