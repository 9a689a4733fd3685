# wide-word derivative: five fakeram_256x128 macros in place of ten fakeram_256x64

# platform
set macro_master fakeram_256x128
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
foreach corner $corners {
    set libs($corner) [lreplace $libs($corner) end end $macro_lib]
}

# floorplan
# The row stands 22.464 um (416 sites) off the core's west edge, so that the
# eq_* pins face a strip with taps, and the first macro faces that strip,
# where the write chain stands. Channels of 18.38 um keep rows of 14.18 um
# between the halos, with taps, for the read register and the hold buffers.
set macro_count 5
set macro_row_start 22.464
set macro_orientations {R0 MY R0 MY R0}
set channel_width 18.36
set macro_row_length {119 122}

# spares
set spare_rows {98.0 122.0 140.0}
set spare_strip_rows {0.1667 0.5 0.8333}

# finish
set macro_power 0.005
