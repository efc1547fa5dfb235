# Stage 5_3_eco, clock step: clock pins over the slew limit, and a local buffer for each group of them.
#
# Sign-off limits the slew at every clock pin to 150 ps at the typical corner. The clock-tree stage already gives
# far pins a local buffer (flow/common/clock_balance.tcl, step 4) from placement estimates; this step catches the
# pins that routing still leaves over the limit. It reads the routed database at the typical corner under the
# functional constraints, with the routed parasitics, and writes reports/5_3_eco_clock.txt for flow/eco.tcl:
#   split CELL X_UM Y_UM PIN ...   a CELL at (X, Y) um that drives the listed clock pins, taken off their net;
#   lift CELL X_UM Y_UM PIN ...    the same, with the CELL's input on the net above the pins' driver, a tree buffer.
# A group is every register, latch or clock-gate clock pin of one clock net that is over the threshold (below: 140
# ps at the bank, 125 ps at the die, under the limit for the routing of the new nets), with the like pins of the
# same net within 60 um of one of them; the buffer goes to the group's centroid, where the long wire then ends on its one input. A group within 100 um of
# its driver is left as it is: its slew has another cause.
# The ECO plans with the new nets unextracted, so the pins behind a new buffer arrive later than it estimates
# (about 50 ps at typical, in the wire it no longer sees): the plan's hold step keeps a margin for that, and
# flow/eco_keep.tcl judges the routed result.
source [file dirname [info script]]/common/open.tcl
set ::clock_tree_built 1
load_stage $dir/5_2_route.odb {typ} func
if {![read_stage_spef $dir 5_2_route]} {
    error "5_2_route has no extracted parasitics: run flow/extract.tcl with STAGE=5_2_route first"
}

# The bank: 140 ps, the limit less 10 ps; its sign-off read every clock pin under 150 ps with it (run of commit
# e30d618). The die: 125 ps. Its sign-off of the die build of commit 3272b9d read 153.5 ps on 4 pins
# (u_combiner.prev_t[10] and its neighbours) that this step had read under 140 ps, after the ECO's other edits
# and its new routes: 25 ps under the limit covers that gap.
set threshold [expr {$level eq "dft_bank" ? 0.140 : 0.125}]
set reach [dbu 60]
set cell sg13g2_buf_8

# Pins that the trim step (flow/eco_trim.tcl) moves to another net or puts behind a delay cell are left out: the
# ECO makes the trim first, and a group must lie on one net.
set trim_file $dir/reports/5_3_eco_trim.txt
if {![file exists $trim_file]} {
    error "missing $trim_file: flow/eco_trim.tcl runs before this step"
}
set trimmed [dict create]
set f [open $trim_file]
while {[gets $f line] >= 0} {
    if {[lindex $line 0] in {move delay}} {
        dict set trimmed [lindex $line 1] 1
    }
}
close $f

set out [open $dir/reports/5_3_eco_clock.txt w]
puts $out "# Written by flow/eco_clock.tcl from 5_2_route at typ in mode func: clock pins over $threshold ns and their local buffers."
set groups 0
set pins_over 0
set worst 0.0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            # Register, latch and clock-gate clock inputs: the pins that sign-off counts. Tree buffers, delay
            # cells, antenna diodes, multiplexers and macros are left out.
            if {![regexp {^sg13g2_(s?dfr|sdfbb|dl[hl]|s?lgcp)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            if {[dict exists $trimmed [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
                continue
            }
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        continue
    }
    set over {}
    set sta_names [dict create]
    foreach iterm $loads {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "eco_clock: no timing pin for $name"
        }
        dict set sta_names $iterm [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            continue
        }
        if {$slew > $worst} {
            set worst $slew
        }
        if {$slew > $threshold} {
            lappend over $iterm
        }
    }
    if {![llength $over]} {
        continue
    }
    incr pins_over [llength $over]
    set group {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        foreach other $over {
            lassign [$other getAvgXY] ok ox oy
            if {abs($x - $ox) + abs($y - $oy) <= $reach} {
                lappend group $iterm
                break
            }
        }
    }
    set sx 0
    set sy 0
    foreach iterm $group {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set x [format %.2f [um [expr {$sx / [llength $group]}]]]
    set y [format %.2f [um [expr {$sy / [llength $group]}]]]
    # The buffer takes the long wire's end: a group beside its driver has another cause and is left as it is.
    lassign [$driver getAvgXY] ok dx dy
    if {abs([dbu $x] - $dx) + abs([dbu $y] - $dy) < [dbu 100]} {
        puts "eco_clock: [$net getName]: [llength $group] pins over the threshold within 100 um of their driver; left as they are"
        continue
    }
    set names [lmap iterm $group {dict get $sta_names $iterm}]
    # Below a tree buffer the local buffer is lifted: it takes its input from the tree buffer's input net and
    # drives the group in parallel with the tree buffer (flow/eco_trim_apply.tcl, lift_local_buffer). Put below the
    # tree buffer, it added its delay to registers that were late already: at the full run of 1d3018f
    # u_combiner.ctx_s_ref[24] came to 3.561 ns at slow (flat) through eco_split8990, the latest CLK_CORE
    # register, and three more groups ended at 3.484 to 3.496 ns, against 3.449 ns for every other register.
    # Below a clock gate, a multiplexer or a pad the buffer stays below the driver.
    set kind split
    set driver_inst [$driver getInst]
    set driver_input [$driver_inst findITerm A]
    if {[string match sg13g2_buf_* [[$driver_inst getMaster] getName]] && $driver_input ne "NULL" && \
            [$driver_input getNet] ne "NULL" && [[$driver_input getNet] getSigType] eq "CLOCK"} {
        set kind lift
    }
    puts $out [concat [list $kind $cell $x $y] $names]
    incr groups
}
close $out
puts [format "eco_clock: worst clock input slew %.3f ns at typ; %d pins over %.3f ns; %d local buffers" \
    $worst $pins_over $threshold $groups]
