# Synthesis leaves one tie cell of each value for the whole level, and placement repair would
# give every tied pin a tie cell of its own. Neighbouring pins share one here instead: the loads
# of each tie net are sorted into squares of the given span, and each square gets a tie cell for
# up to max_loads of its pins, placed at their centre. The new nets are kept as they are, since
# the repair would otherwise split them again, one tie cell to each pin of a memory.
proc share_tie_cells {masters max_loads span} {
    set block [ord::get_db_block]
    set ties [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] in $masters ? $inst : [continue]}
    }]
    set created 0
    set removed 0
    foreach tie $ties {
        set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set squares [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "share_tie_cells: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
            }
            set key [list [expr {int($x / [dbu $span])}] [expr {int($y / [dbu $span])}]]
            dict lappend squares $key [list $x $y $iterm]
        }
        if {[dict size $squares] == 1 && [llength [lindex [dict values $squares] 0]] <= $max_loads} {
            continue
        }

        set master [$tie getMaster]
        set port [[$output getMTerm] getName]
        dict for {key loads} $squares {
            set loads [lsort -integer -index 0 $loads]
            for {set first 0} {$first < [llength $loads]} {incr first $max_loads} {
                set group [lrange $loads $first [expr {$first + $max_loads - 1}]]
                set name tie_share_$created
                set new_tie [odb::dbInst_create $block $master $name]
                set new_net [odb::dbNet_create $block ${name}_net]
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    lassign $load x y iterm
                    incr sum_x $x
                    incr sum_y $y
                    $iterm disconnect
                    $iterm connect $new_net
                }
                $new_tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $new_tie setPlacementStatus PLACED
                [$new_tie findITerm $port] connect $new_net
                $new_net setDoNotTouch 1
                incr created
            }
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
    global_connect
    puts "ties: $removed tie cells shared out over $created, at most $max_loads pins each"
}
