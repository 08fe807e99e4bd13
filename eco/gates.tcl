# Logic from spare cells. A gate of the change names a function, and the nearest free spare
# that can make it is taken. Every spare input starts on the low tie net, so a pin left
# unconnected reads 0, and a cell can make a smaller function with pins joined, left low, or
# moved to the nearest high tie net of the design.
# Each entry: master, output pin, the input pins for the function's inputs in order (a group
# joins its pins to one input), and the pins tied high.
set gate_forms {
    INV   {{sg13g2_inv_1 Y {A} {}} {sg13g2_nand2_1 Y {{A B}} {}} {sg13g2_nor2_1 Y {{A B}} {}}
           {sg13g2_o21ai_1 Y {{A1 A2 B1}} {}} {sg13g2_a21oi_1 Y {{A1 A2 B1}} {}} {sg13g2_xor2_1 X {A} {B}}}
    NAND2 {{sg13g2_nand2_1 Y {A B} {}} {sg13g2_o21ai_1 Y {{A1 A2} B1} {}} {sg13g2_a21oi_1 Y {A1 A2} {}}}
    NOR2  {{sg13g2_nor2_1 Y {A B} {}} {sg13g2_a21oi_1 Y {{A1 A2} B1} {}} {sg13g2_o21ai_1 Y {A1 A2} {B1}}}
    AND2  {{sg13g2_and2_1 X {A B} {}} {sg13g2_mux2_1 X {S A1} {}}}
    OR2   {{sg13g2_or2_1 X {A B} {}} {sg13g2_mux2_1 X {S A0} {A1}}}
    OAI21 {{sg13g2_o21ai_1 Y {A1 A2 B1} {}}}
    AOI21 {{sg13g2_a21oi_1 Y {A1 A2 B1} {}}}
}

# the high tie net nearest to a point
proc high_tie_net {point} {
    set best NULL
    set best_distance Inf
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_tiehi* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm L_HI] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set d [distance [inst_point $inst] $point]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        error "gates: no high tie net"
    }
    return $best
}

# A spare of another form must be this much nearer than the native one to be taken.
set form_penalty_um 40.0

proc free_spare {inst} {
    set output [spare_output $inst]
    return [expr {[$output getNet] eq "NULL"}]
}

# where a signal is found: at its driver, or at its loads when a block drives it
proc net_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [inst_point [$iterm getInst]] : [continue]}}]
        if {[llength $loads] > 0} {
            return [centre $loads]
        }
    }
    if {$driver ne "NULL"} {
        return [inst_point [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "gates: [$net getName] has neither driver nor port"
}

proc centre {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# nearest free spare of any form of the function, with its form
proc choose_form {function point} {
    lassign $point x y
    set best {}
    set best_cost Inf
    set penalty 0
    foreach form [dict get $::gate_forms $function] {
        set master [lindex $form 0]
        foreach inst [spare_instances] {
            if {[[$inst getMaster] getName] ne $master || ![free_spare $inst]} {
                continue
            }
            lassign [inst_point $inst] spare_x spare_y
            set cost [expr {abs($spare_x - $x) + abs($spare_y - $y) + $penalty}]
            if {$cost < $best_cost} {
                set best [list $inst $form]
                set best_cost $cost
            }
        }
        set penalty [dbu $::form_penalty_um]
    }
    if {$best eq ""} {
        error "gates: no free spare makes $function"
    }
    return $best
}

# Loads that a net may drive, as the constraints' fanout limit. A net of the design that is
# full is joined at the nearest buffered copy of it with room.
set fanout_limit 8
proc net_loads {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}
proc with_room {net point} {
    if {[net_loads $net] < $::fanout_limit} {
        return $net
    }
    set best NULL
    set best_distance Inf
    set queue [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
                continue
            }
            set copy [[$cell findITerm X] getNet]
            if {$copy eq "NULL"} {
                continue
            }
            if {[net_loads $copy] < $::fanout_limit} {
                set d [distance [inst_point $cell] $point]
                if {$d < $best_distance} {
                    set best $copy
                    set best_distance $d
                }
            }
            lappend queue $copy
        }
    }
    if {$best eq "NULL"} {
        error "gates: [$net getName] has no copy with room for another load"
    }
    return $best
}

# a gate of the change, placed among its inputs and the point that it leads to; returns its
# output net
proc make_gate {function name inputs toward} {
    set point [centre [concat [lmap net $inputs {net_point $net}] [list $toward]]]
    set inputs [lmap net $inputs {with_room $net $point}]
    lassign [choose_form $function $point] inst form
    lassign $form master output_pin pin_groups high_pins
    if {[llength $pin_groups] != [llength $inputs]} {
        error "gates: $function takes [llength $pin_groups] inputs, $name has [llength $inputs]"
    }
    set pins {}
    foreach group $pin_groups net $inputs {
        foreach pin $group {
            lappend pins $pin $net
        }
    }
    foreach pin $high_pins {
        lappend pins $pin [high_tie_net [inst_point $inst]]
    }
    set output [connect_spare $inst $pins $name]
    lappend ::used_spares [list [$inst getName] $master $function $name]
    return $output
}

# Functions of the design's own nets, to find a signal that the change can share. Each input
# net gets a pattern over every combination of the inputs, and a cell whose inputs all have
# patterns gives its output one. Cells beyond this table end the search along their path.
set cell_functions {
    buf     {X {$A}}
    dlygate {X {$A}}
    inv     {Y {~$A}}
    nand2   {Y {~($A & $B)}}
    nand3   {Y {~($A & $B & $C)}}
    nand4   {Y {~($A & $B & $C & $D)}}
    nor2    {Y {~($A | $B)}}
    nor3    {Y {~($A | $B | $C)}}
    nor4    {Y {~($A | $B | $C | $D)}}
    and2    {X {$A & $B}}
    and3    {X {$A & $B & $C}}
    and4    {X {$A & $B & $C & $D}}
    or2     {X {$A | $B}}
    or3     {X {$A | $B | $C}}
    or4     {X {$A | $B | $C | $D}}
    nor2b   {Y {~($A | ~$B_N)}}
    nand2b  {Y {~(~$A_N & $B)}}
    nand3b  {Y {~(~$A_N & $B & $C)}}
    a21oi   {Y {~(($A1 & $A2) | $B1)}}
    o21ai   {Y {~(($A1 | $A2) & $B1)}}
    a21o    {X {($A1 & $A2) | $B1}}
    a22oi   {Y {~(($A1 & $A2) | ($B1 & $B2))}}
    a221oi  {Y {~(($A1 & $A2) | ($B1 & $B2) | $C1)}}
    xor2    {X {$A ^ $B}}
    xnor2   {Y {~($A ^ $B)}}
    mux2    {X {($S & $A1) | (~$S & $A0)}}
}

# inputs: a list of nets; returns a dict of net name to pattern, with patterns of 2^n bits
proc net_functions {inputs} {
    set count [llength $inputs]
    set width [expr {1 << $count}]
    set ::pattern_mask [expr {(1 << $width) - 1}]
    set known [dict create]
    set index 0
    foreach net $inputs {
        set pattern 0
        for {set value 0} {$value < $width} {incr value} {
            if {($value >> $index) & 1} {
                set pattern [expr {$pattern | (1 << $value)}]
            }
        }
        dict set known [$net getName] $pattern
        incr index
    }
    set queue $inputs
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_([a-z0-9]+?)(_[0-9]+)?$} [[$inst getMaster] getName] -> kind]} {
                continue
            }
            if {[string match dlygate* $kind]} {
                set kind dlygate
            }
            if {![dict exists $::cell_functions $kind]} {
                continue
            }
            lassign [dict get $::cell_functions $kind] output_pin function
            set output [$inst findITerm $output_pin]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $known [[$output getNet] getName]]} {
                continue
            }
            set ready 1
            set values {}
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} {
                    continue
                }
                set input_net [$input getNet]
                if {$input_net eq "NULL" || ![dict exists $known [$input_net getName]]} {
                    set ready 0
                    break
                }
                lappend values [[$input getMTerm] getName] [dict get $known [$input_net getName]]
            }
            if {!$ready} {
                continue
            }
            dict with values {
                set pattern [expr [string map [list ~ "$::pattern_mask ^ "] $function]]
            }
            set pattern [expr {$pattern & $::pattern_mask}]
            dict set known [[$output getNet] getName] $pattern
            lappend queue [$output getNet]
        }
    }
    return $known
}

# a net of the design with the pattern, or with its complement; returns {net polarity} or {}
proc find_function {known pattern} {
    set complement [expr {$::pattern_mask ^ $pattern}]
    set best {}
    dict for {name value} $known {
        if {$value == $pattern || $value == $complement} {
            set net [[block] findNet $name]
            set load_count [llength [$net getITerms]]
            if {$best eq "" || $load_count > [lindex $best 2]} {
                set best [list $net [expr {$value == $pattern}] $load_count]
            }
        }
    }
    return [lrange $best 0 1]
}
