# Stage 5_3_eco, last step (die), for each test mode: register inputs under the final hold margin after the ECO's
# own routing, for flow/eco_fix.tcl.
#
# The ECO plans its hold repair before its cells are placed and its nets routed. In the full run of bb06070 its
# reroute moved the SPI's read_shift registers 0.059 ns later at fast in shift (0.049 ns of it through the local
# clock buffer eco_split9950), and read_hold[0] to read_shift[0] ended at -0.003 ns with the kit's Liberty, after
# the plan had read +0.056 ns. This step reads the ECO's result (5_3_eco.odb with its own extraction) under MODE's
# constraints at the slow and the fast corner and writes reports/5_3_eco_hold_MODE.txt:
#   hold ENDPOINT SLACK_NS    each register input under 0.02 ns of hold slack (worst of both corners).
# The margin is small because these are the routed wires: the repair adds only a delay cell and its short net in
# front of each input. The bank writes the header only: it signed off without this step.
source [file dirname [info script]]/common/open.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
set margin 0.02
set out [open $dir/reports/5_3_eco_hold_$mode.txt w]
puts $out "# Written by flow/eco_hold.tcl from 5_3_eco in mode $mode: register inputs under $margin ns of hold slack."
if {$level ne "bateleur_dcr"} {
    close $out
    puts "eco_hold $mode: not run at $level"
    exit
}
load_stage $dir/5_3_eco.odb {slow fast} $mode
if {![read_stage_spef $dir 5_3_eco]} {
    error "5_3_eco has no extracted parasitics: run flow/extract.tcl with STAGE=5_3_eco first"
}
set worst [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 2000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} {
            continue
        }
        set name [get_full_name $endpoint]
        set slack [get_property $path slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
}
dict for {name slack} $worst {
    puts $out [format "hold %s %.4f" $name $slack]
}
close $out
puts "eco_hold $mode: [dict size $worst] register inputs under $margin ns of hold slack"
