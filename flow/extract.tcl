# Parasitics of a routed stage, extracted in a session of their own with the platform's OpenRCX rules and written
# as STAGE.spef: extraction drops the router's patches, so a session that routes again must not extract.
source [file dirname [info script]]/common/open.tcl
set stage $::env(STAGE)
read_db $dir/$stage.odb
read_corners $level {slow}
set_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$stage.spef
