foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The committed constraints count the port budgets from the registers' mean
# clock arrival, which they find only once the tree is marked as built. The
# copy written here names the register they chose, so it can be read without
# the sign-off's procedures.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc $::env(HANDOFF_SDC)
