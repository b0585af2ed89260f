# scan chains, ordered by global placement
# Every chain holds the flops of one clock domain, because a scan hop between domains is a clock crossing
# in functional timing, where hold repair sees only the difference of the trees, or nothing at all for
# pclk. Each chain runs south along the west half of its strip and back north along the east half, so that
# both ends lie near the scan pins on the north edge. SDFH has only QN, so every chain inverts.
global block
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    return [string match BUFx* [[$inst getMaster] getName]]
}

proc place_at_port {inst bterm} {
    global block
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A constant left on a scan output goes once nothing reads it.
proc drop_if_unread {net} {
    global block
    if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
        return
    }
    set driver [driver_of $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
}

# synchronisers
# Every cdr_sync instance is a module of its own in the elaborated design. Its first stage must be
# followed in the chain by its second, so that the first stage feeds nothing but the next flop.
set sync_paths {}
set rtlil [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
while {[gets $rtlil line] >= 0} {
    if {[regexp {^module \\cdr_sync\$[^.]+\.(\S+)$} $line -> path]} {
        lappend sync_paths $path
    }
}
close $rtlil
if {![llength $sync_paths]} {
    utl::error FLW 910 "scan_stitch: no cdr_sync instance in the elaborated design"
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# the flop whose D a flop's QN reaches through buffers and inverters
proc next_flop {flop} {
    set nets [list [[$flop findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach load [loads_of $net] {
                set inst [$load getInst]
                set cell [[$inst getMaster] getName]
                if {[string match SDFH* $cell] && [[$load getMTerm] getName] eq "D"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return [lsort -unique $found]
}

set grouped {}
set groups {}
foreach path $sync_paths {
    set stages {}
    foreach flop $scan_flops {
        if {[string first "$path." [plain_name [$flop getName]]] == 0} {
            lappend stages $flop
        }
    }
    set followers {}
    foreach flop $stages {
        dict set followers $flop [next_flop $flop]
    }
    set firsts {}
    foreach flop $stages {
        set reached 0
        dict for {other next} $followers {
            if {[lsearch -exact $next $flop] >= 0} {
                set reached 1
            }
        }
        if {!$reached} {
            lappend firsts $flop
        }
    }
    if {![llength $firsts]} {
        continue
    }
    # A flop of the last stage may carry the name of the net it drives outside the synchroniser.
    set depth [expr {max(2, [llength $stages] / [llength $firsts])}]
    foreach flop $firsts {
        set group [list $flop]
        while {[llength $group] < $depth} {
            set next [next_flop [lindex $group end]]
            if {[llength $next] != 1} {
                utl::error FLW 911 "scan_stitch: synchroniser stage [[lindex $group end] getName] feeds [llength $next] flops"
            }
            lappend group $next
        }
        foreach member $group {
            dict set grouped $member 1
        }
        lappend groups $group
    }
}

# clock domains
# The divider gates and the APB clock mux are the only clock sources besides the clk_in port.
proc clock_domain {flop} {
    set sources {
        u_clkgen.u_gate_div2.u_cell/GCLK clk_div2
        u_clkgen.u_gate_div4.u_cell/GCLK clk_div4
        u_clkgen.u_pclk_mux.u_cell/Y pclk
    }
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk_in"} {
                return clk_in
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set pin "[string map {/ .} [plain_name [$inst getName]]]/[[$driver getMTerm] getName]"
        if {[dict exists $sources $pin]} {
            return [dict get $sources $pin]
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    utl::error FLW 914 "scan_stitch: [$flop getName] is clocked from none of clk_in, the divider gates and the APB clock mux"
}

set domains {clk_in clk_div2 clk_div4 pclk}
set flop_domain {}
foreach flop $scan_flops {
    dict set flop_domain $flop [clock_domain $flop]
}
foreach group $groups {
    foreach flop $group {
        if {[dict get $flop_domain $flop] ne [dict get $flop_domain [lindex $group 0]]} {
            utl::error FLW 915 "scan_stitch: synchroniser stages [[lindex $group 0] getName] and [$flop getName] are on different clocks"
        }
    }
}

# chain elements: single flops and whole synchronisers, at their first flop's place
set elements {}
set flop_counts {}
foreach domain $domains {
    dict set elements $domain {}
    dict set flop_counts $domain 0
}
foreach flop $scan_flops {
    dict incr flop_counts [dict get $flop_domain $flop]
    if {![dict exists $grouped $flop]} {
        dict lappend elements [dict get $flop_domain $flop] [list {*}[$flop getLocation] [list $flop]]
    }
}
foreach group $groups {
    dict lappend elements [dict get $flop_domain [lindex $group 0]] [list {*}[[lindex $group 0] getLocation] $group]
}
set flop_count [llength $scan_flops]

# chains per domain
# Every domain with flops gets a chain, and each further chain goes to the domain with the most flops
# per chain (Adams's method), which gives the shortest longest chain that the split allows.
set allotted {}
foreach domain $domains {
    if {[dict get $flop_counts $domain]} {
        dict set allotted $domain 1
    }
}
if {[dict size $allotted] > $chain_count} {
    utl::error FLW 916 "scan_stitch: [dict size $allotted] clock domains for $chain_count chains"
}
for {set chain [dict size $allotted]} {$chain < $chain_count} {incr chain} {
    set best ""
    dict for {domain count} $allotted {
        if {$best eq "" || [dict get $flop_counts $domain] * [dict get $allotted $best] >
                [dict get $flop_counts $best] * $count} {
            set best $domain
        }
    }
    dict incr allotted $best
}

# strips of equal flop count within each domain, west to east
set chains {}
dict for {domain domain_chains} $allotted {
    set domain_flops [dict get $flop_counts $domain]
    set pool [lsort -integer -index 0 [dict get $elements $domain]]
    for {set chain 0} {$chain < $domain_chains} {incr chain} {
        set room [expr {($domain_flops * ($chain + 1)) / $domain_chains - ($domain_flops * $chain) / $domain_chains}]
        set strip {}
        while {$room > 0 && [llength $pool]} {
            set index 0
            while {$index < [llength $pool] && [llength [lindex $pool $index 2]] > $room} {
                incr index
            }
            if {$index == [llength $pool]} {
                break
            }
            set element [lindex $pool $index]
            set pool [lreplace $pool $index $index]
            lappend strip $element
            incr room -[llength [lindex $element 2]]
        }
        set middle [lindex [lsort -integer -index 0 $strip] [expr {[llength $strip] / 2}] 0]
        set west {}
        set east {}
        foreach element $strip {
            if {[lindex $element 0] < $middle} {
                lappend west $element
            } else {
                lappend east $element
            }
        }
        set order [concat [lsort -integer -decreasing -index 1 $west] [lsort -integer -index 1 $east]]
        set flops {}
        foreach element $order {
            lappend flops {*}[lindex $element 2]
        }
        lappend chains [list $middle $domain $flops]
    }
    if {[llength $pool]} {
        utl::error FLW 912 "scan_stitch: [llength $pool] $domain elements left over after $domain_chains chains"
    }
}

# Strips of different domains overlap, so the chains take the scan ports in order of their middles.
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend ports [list $chain [expr {[$box xMin] + [$box xMax]}]]
}
set ports [lsort -integer -index 1 $ports]
set chains [lsort -integer -index 0 $chains]
set ordered {}
foreach port $ports element $chains {
    lappend ordered [list [lindex $port 0] {*}[lrange $element 1 2]]
}
set chains [lsort -integer -index 0 $ordered]

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach entry $chains {
    lassign $entry chain domain flops

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    set port_loads [loads_of $port_net]
    if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
        set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    } else {
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        set net [odb::dbNet_create $block "scan_in_chain_$chain"]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        place_at_port $buffer $scan_in
    }

    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [is_buffer [$driver getInst]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set old [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
        drop_if_unread $old
    } else {
        if {$driver ne ""} {
            set old [$driver getNet]
            $scan_out disconnect
            set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
            $scan_out connect $port_net
            drop_if_unread $old
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        place_at_port $buffer $scan_out
    }

    puts $report "chain $chain length [llength $flops] from [[lindex $flops 0] getName] to [[lindex $flops end] getName] clock $domain"
}

set lengths {}
dict for {domain domain_chains} $allotted {
    set domain_lengths [lsort -integer [lmap entry $chains {
        if {[lindex $entry 1] ne $domain} continue
        llength [lindex $entry 2]
    }]]
    lappend lengths {*}$domain_lengths
    puts $report "clock $domain flops [dict get $flop_counts $domain] chains $domain_chains lengths [lindex $domain_lengths 0] to [lindex $domain_lengths end]"
}
set lengths [lsort -integer $lengths]
puts $report "shortest chain [lindex $lengths 0] longest chain [lindex $lengths end]"
close $report

# Global placement adds repair buffers, and the chains add port buffers, all still without supplies.
global_connect

utl::info FLW 913 "scan_stitch: $flop_count flops in $chain_count chains of [lindex $lengths 0] to [lindex $lengths end], [llength $groups] synchronisers kept whole"
utl::info FLW 917 "scan_stitch: chains per clock $allotted"
