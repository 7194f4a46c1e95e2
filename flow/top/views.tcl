# ============================================================================
# views.tcl : timing views of the top's macros
# ============================================================================
# The register file has one view for every corner; the tile has its own.

set tile_dir [file dirname $::env(BUILD_DIR)]/tlr_tile

foreach corner_name $corners {
    read_liberty {*}[corner_option $corner_name] $nldm/fakeregfile_128x64.lib
    read_liberty {*}[corner_option $corner_name] $tile_dir/tlr_tile_[string tolower $corner_name].lib
}
