include = "signoff/dft_bank.limits.toml"
design = "designs/dft_bank.json"
# 24,000 cells and five SRAMs: every tool gets twice its time-out.
patience = 2

# The kit's SRAMs inside the bank: WIN and CAR0..CAR3.
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[files]
synth = "build/bank/1_synth.v"
odb = "build/bank/6_final.odb"
gds = "build/bank/6_final.gds"

# Standard cells: the kit's Liberty (libs.ref, revision 0.1.4), which the flow reads and from which the bank's
# timing views are written. Without these entries sign-off reads the flow platform's copy (revision 0.1.3), which
# read the bank of bb06070 at +0.348 / +0.075 ns of setup / hold, against +0.290 / +0.047 ns with the kit's.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/dft_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dft_bank.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dft_bank.capture.sdc"]

# Every port is registered on both sides of the bank's edge: 60% of the period outside, 40% inside.
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop by its scan twin, stitches the three chains and joins the clock gates' scan enable after synthesis"

# smp_data[15:14] carry the spare bit and the overrange flag of a stored sample word; the DFT reads bits 13:0 only
# (the specification, section DFT bank). test_mode is a port for the flow: the bank's scan muxing is driven by
# scan_en, and test_mode is kept so that the bank's ports match the die's scan plan.
[[allow]]
what = "unread_input"
names = ["smp_data[14]", "smp_data[15]", "test_mode"]
reason = "smp_data[15:14] are the spare bit and overrange flag of the sample word, not used by the DFT; test_mode is kept for the scan plan and read by no bank logic"
