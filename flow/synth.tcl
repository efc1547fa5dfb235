yosys -import
source [file dirname [info script]]/common/platform.tcl

set level $::env(LEVEL)
set out $::env(OUT)
set rtl $::env(RTL)
file mkdir $out

# CELLS AND MACROS
# Standard cells, SRAMs and pads are black boxes from their slow Liberty, which also gives ABC its delays.
set libs [lib_files $level slow]
if {$level eq "bateleur_dcr"} {
    # The bank is a hardened partition: its RTL stays out of the die's netlist.
    set libs [lsearch -all -inline -not $libs */dft_bank_*]
}
foreach lib $libs {
    read_liberty -lib $lib
}
set cell_lib [lindex $libs 0]
if {$level eq "bateleur_dcr"} {
    # The bank's own SRAMs are declared too, so that its RTL parses before it is made a black box.
    foreach lib [lib_files dft_bank slow] {
        if {[string match *RM_IHPSG13_* $lib]} {
            read_liberty -lib $lib
        }
    }
}

# RTL
set slang_args [list -D SYNTHESIS --top $level --compat=vcs --ignore-assertions --keep-hierarchy]
if {$level eq "bateleur_dcr"} {
    lappend slang_args --blackboxed-module dft_bank
}
read_slang {*}$slang_args {*}$rtl
setattr -unset init
hierarchy -check -top $level

# GENERIC SYNTHESIS
# Mapped to generic gates with the hierarchy kept, so that clock gating can tell the modules apart.
synth -top $level -run :fine
synth -top $level -run fine:check

# CLOCK GATES
# Registers that share an enable get an sg13g2_slgcp_1, eight at least, so that a gate saves more than it costs.
# Its SCE pin is tied low here; the floorplan stage joins it to the level's scan enable so that shift clocks every register.
# The clock controllers, synchronizers and existing gates are left alone: their registers must see every clock edge.
# Units that already sit behind a clock gate of the RTL are left alone too (the bank's lanes; the centroid, combiner
# and CORDIC with their divider and multiplier): a second gate in series added 0.6 ns to the bank's clock insertion
# and 1 ns to the die's gated registers (clock-tree stage, slow corner), more than the 3.5 ns insertion and 0.6 ns
# skew budgets allow. Their enables stay as multiplexers.
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
set gated [list *]
foreach module $modules {
    if {[lindex [split $module "\$"] 0] in {occ sync2 rst_sync icg clk_mux clk_inv dcr_pads bank_lane bank_mul csa prefix_add car_ram
            centroid combiner cordic seq_div seq_mul}} {
        lappend gated =[string map {[ ? ] ?} $module] %d
    }
}
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8 {*}$gated

# FLATTEN
flatten
opt -purge

# Flip-flops keep the names of the registers they hold, for equivalence and for reports.
yosys rename -wire t:$*DFF* t:$*dff*
splitnets

# MAPPING
set dont_use {}
foreach cell $dont_use_synth {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# ABC maps for delay against the level's fastest clock, without buffering: the placer buffers with real wires.
set abc_constr $out/abc.constr
set handle [open $abc_constr w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -script [file dirname [info script]]/common/abc_delay.script -liberty $cell_lib {*}$dont_use -constr $abc_constr -D 8510

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# The bank is instantiated without parameter overrides in the netlist: its hardened view has LANES = 4 built in.
if {$level eq "bateleur_dcr"} {
    setparam -unset LANES t:dft_bank
    setparam -unset l t:dft_bank
}

# REPORTS
set stat_libs {}
foreach lib $libs {
    lappend stat_libs -liberty $lib
}
tee -q -o $out/1_synth_stat.txt stat {*}$stat_libs

proc count {pattern} {
    set found [tee -q -s result.string select -list {*}$pattern]
    return [llength [lsearch -all -inline -not [split [string trim $found] "\n"] {}]]
}
set all [count "t:*"]
set buffers [count "t:sg13g2_buf_* t:sg13g2_dlygate*"]
set ties [count "t:sg13g2_tiehi t:sg13g2_tielo"]
set macros [count "t:RM_IHPSG13_* t:sg13g2_IOPad* t:dft_bank"]
set flops [count "t:sg13g2_dfr* t:sg13g2_sdf* t:sg13g2_dll* t:sg13g2_dlh*"]
set gates [count "t:sg13g2_slgcp_1 t:sg13g2_lgcp_1"]
set logic [expr {$all - $buffers - $ties - $macros}]
set handle [open $out/1_synth_cells.txt w]
puts $handle "level $level"
puts $handle "logic_cells $logic"
puts $handle "flip_flops $flops"
puts $handle "clock_gates $gates"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "macros $macros"
puts $handle "all_cells $all"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
