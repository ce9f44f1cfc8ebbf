# ----------------------------------------------------------------------------
# extract.tcl  Corner SPEF of a routed stage database
# ----------------------------------------------------------------------------
# Extraction rewrites the wires of the database in memory and drops the
# router's patches, so a stage that goes on routing extracts in this
# separate session and reads the SPEF files back.
source flow/setup.tcl
read_db $build/$::env(EXTRACT_STAGE).odb
write_corner_spefs $build/$::env(EXTRACT_STAGE)
