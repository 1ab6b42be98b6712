# Level parasitics for flat timing

set kind $::env(PARASITICS_KIND)
set spef $::env(PARASITICS_SPEF)

# Read the level's layout
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
puts "parasitics: reading $::env(PARASITICS_DB)"
read_db $::env(PARASITICS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract or estimate the wires
file mkdir [file dirname $spef]
switch $kind {
  extract {
    puts "parasitics: extracting with $::env(PLATFORM_DIR)/rcx_patterns.rules"
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  estimate {
    puts "parasitics: estimating from the placement"
    estimate_parasitics -placement -spef_file $spef
  }
  default {
    error "parasitics: unknown kind '$kind', expected extract or estimate"
  }
}
if {![file exists $spef] || [file size $spef] == 0} {
  error "parasitics: no SPEF written to $spef"
}
puts "parasitics: wrote $spef ([file size $spef] bytes)"
