# One corner a session. With several loaded, every view takes the slow
# corner's clock-to-output.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_VIEWS_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# The model would otherwise carry the clock's source latency in every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_LIB)
