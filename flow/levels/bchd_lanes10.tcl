# Level bchd_lanes10: ten lanes, 853 cycles a codeword

# Sources and results
set design_file design_lanes10.json
set signoff_config signoff/bchd_lanes10.toml
set rtl_defines {BCHD_LANES=10}
set build_folder build/bchd_lanes10

# Outline from the first synthesis at ten lanes, 56% and 1.5:1
set core_rows 424
set core_sites 3180

# Unit regions, west to east
set west_units {u_ingest u_erasure_locator u_key_equation}
set middle_units {u_syndrome u_regs}
set east_units {u_chien}
set region_density 0.62

# Pins of bchd, moved along their edges onto the longer outline
set pins_file pins_lanes10.tcl

# Spare tiles over the core, columns by rows
set spare_tiles {14 9}

# M9 straps, whose pitch over the slot bank stays below the macro width
set m9_width 1.2
set m9_pitch 6.0

# Sign-off: the frozen check's start, and the DRC window draws that, with the whole run's own, hold every
# window with cells of the derivative's final layout (make drc-seed-cover, seeds 1 to 48)
set frozen_start build/release_3_0/bchd.def
set drc_seeds {1 2 3 5 6 7 8 9 16 19 22 26 36 37 44}
