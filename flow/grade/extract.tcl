# ============================================================================
# extract.tcl: parasitics of a routed layout as sign-off extracts them
# ============================================================================
#
# Runs in OpenROAD, which reads the DEF that the final stage writes. The
# layout tool's own extraction read the routed 1.1 top 82 ps worse at the
# slow corner than sign-off (runs/correlation.rst), so the grade takes its
# final parasitics from the extractor that sign-off runs.
#
#   EXTRACT_DEF   routed DEF
#   EXTRACT_LEFS  further LEF files (a partition's abstract)
#   EXTRACT_OUT   stem: writes STEM_slow.spef, STEM_typ.spef, STEM_fast.spef

source flow/common/platform.tcl
source flow/grade/rc.tcl

set def_file [env_or EXTRACT_DEF ""]
set stem     [env_or EXTRACT_OUT ""]
if {$def_file eq "" || $stem eq ""} {
  error "extract.tcl: EXTRACT_DEF and EXTRACT_OUT must be set"
}

read_physical [env_or EXTRACT_LEFS ""]
read_def $def_file
extract_signoff_spefs $stem {slow typ fast}
file delete ${stem}_nominal.spef
