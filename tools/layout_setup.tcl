# Router settings for every layout step, read in place of the platform's wire values
#
# Once the router has read the extraction rules, its estimates from placement and global routes
# follow them. With the per-length values alone, the partition's longest paths read 50 to 60 ps
# better after placement than after extraction, and repair stopped short of what routing needed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Its repair also buffers nets into and over hardened blocks against switching neighbours, which
# no limit of ours asks for. At the top that put 44,565 buffers on 42,124 nets at global route.
if {[ord::get_db_block] ne "NULL"} {
  set_signoff_parts -noise_cures 0
}
