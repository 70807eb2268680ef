# Level bchd: eight lanes, 1,066 cycles a codeword

# Sources and results
set design_file design.json
set signoff_config signoff/bchd.toml
set rtl_defines {}
set build_folder build

# Outline of release 1.2, 417 rows by 3,128 sites, so that the controller takes the abstract unchanged
set core_rows 417
set core_sites 3128

# Unit regions, west to east
set west_units {u_ingest u_erasure_locator u_key_equation}
set middle_units {u_syndrome u_regs}
set east_units {u_chien}
set region_density 0.62

# Pins of release 1.2
set pins_file pins.tcl

# Spare tiles over the core, columns by rows
set spare_tiles {14 9}

# M9 straps, whose pitch over the slot bank stays below the macro width
set m9_width 1.2
set m9_pitch 6.0

# Sign-off: the frozen check's start, and the DRC window draws that, with the whole run's own, hold every
# window with cells of the final layout (make drc-seed-cover, seeds 1 to 48)
set frozen_start build/release_2_1/bchd.def
set drc_seeds {1 6 7 9 16 18 19 36 37 41 42 44 46 47}
