proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# bist_en and its buffer tree
set bist_port [$block findBTerm bist_en]
if {$bist_port eq "NULL"} {
    error "no port bist_en"
}
set bist_nets [list [$bist_port getNet]]
for {set index 0} {$index < [llength $bist_nets]} {incr index} {
    foreach iterm [[lindex $bist_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend bist_nets [[$inst findITerm Y] getNet]
        }
    }
}

# link input registers
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^g_link\\?\[(\d+)\\?\]\.u_rx\.beat_valid_reg$} [$inst getName] -> link]} {
        dict set flops $link $inst
    }
}
if {[dict size $flops] == 0} {
    error "no link input register g_link\[*\].u_rx.beat_valid_reg"
}
puts "eco: [dict size $flops] link input registers, bist_en on [llength $bist_nets] nets"

# D side: each register's AND gate takes the enable from one NOR of the local reset and bist_en,
# through buffers
set gate ""
set chain {}
set gated_pins {}
dict for {link flop} $flops {
    set and [[driver [[$flop findITerm D] getNet]] getInst]
    set found ""
    foreach input [$and getITerms] {
        if {![$input isInputSignal]} {
            continue
        }
        set nets [list [$input getNet]]
        set source [driver [lindex $nets end]]
        while {$source ne "NULL" && [is_buffer [$source getInst]]} {
            lappend nets [[[$source getInst] findITerm A] getNet]
            set source [driver [lindex $nets end]]
        }
        if {$source eq "NULL"} {
            continue
        }
        set nor [$source getInst]
        foreach pin [$nor getITerms] {
            if {[$pin isInputSignal] && [lsearch -exact $bist_nets [$pin getNet]] >= 0} {
                set found [list $nor $input $nets]
            }
        }
    }
    if {$found eq ""} {
        error "the D input of [$flop getName] does not reach bist_en through one gate"
    }
    lassign $found nor input nets
    if {$gate eq ""} {
        set gate $nor
    } elseif {$gate ne $nor} {
        error "the links are gated by [$gate getName] and [$nor getName]"
    }
    lappend gated_pins $input
    foreach net $nets {
        if {[lsearch -exact $chain $net] < 0} {
            lappend chain $net
        }
    }
}
if {![string match NOR2* [[$gate getMaster] getName]]} {
    error "[$gate getName] is a [[$gate getMaster] getName], not a NOR2"
}

# The gate and its buffers must feed the link registers alone, or tying the gate's bist_en pin
# to its other input would change other logic.
foreach net $chain {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inner [expr {[is_buffer $inst] && [lsearch -exact $chain [[$inst findITerm Y] getNet]] >= 0}]
        if {!$inner && [lsearch -exact $gated_pins $iterm] < 0} {
            error "[$gate getName] also feeds [pin_name $iterm]"
        }
    }
}
set bist_pin ""
set reset_pin ""
foreach pin [$gate getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    if {[lsearch -exact $bist_nets [$pin getNet]] >= 0} {
        set bist_pin $pin
    } else {
        set reset_pin $pin
    }
}
if {$bist_pin eq "" || $reset_pin eq ""} {
    error "[$gate getName] has no input apart from bist_en"
}
puts "eco: [pin_name $bist_pin] ([[$bist_pin getNet] getName]) takes [[$reset_pin getNet] getName]\
    of [pin_name $reset_pin], and bist_en leaves [llength $gated_pins] register inputs"

# Q side: the loads of each inverted output but the next scan input
set plan {}
dict for {link flop} $flops {
    set output [[$flop findITerm QN] getNet]
    set loads {}
    set scan {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend scan $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "[$flop getName] drives no logic"
    }
    lappend plan [list $link $flop $output $loads $scan]
}
