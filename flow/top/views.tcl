# ============================================================================
# views.tcl : timing views of the top's macros
# ============================================================================

set tile_dir [file dirname $::env(BUILD_DIR)]/tlr_tile

read_liberty $nldm/fakeregfile_128x64.lib
read_liberty $tile_dir/tlr_tile_[string tolower $corner].lib
