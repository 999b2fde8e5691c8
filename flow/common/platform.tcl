# ============================================================================
# platform.tcl: IHP SG13G2 views, corners and loading procs
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set flow_home    [env_or FLOW_HOME /opt/orfs/flow]
set pdk_root     [env_or PDK_ROOT /opt/pdk]
set platform_dir $flow_home/platforms/ihp-sg13g2
set sram_dir     $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell    RM_IHPSG13_2P_512x16_c2_bm_bist

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef     $sram_dir/lef/$sram_cell.lef
set rc_script    $platform_dir/setRC.tcl

set site_name    CoreSite
set site_width   0.48
set row_height   3.78

# Liberty suffix of the standard cells and of the SRAM at each corner
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
}

# Platform list, then cells that only fill or protect
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# Extra libraries may hold the word CORNER, replaced by each corner's name
proc corner_libs {corner {extra_libs {}}} {
  lassign [dict get $::corner_views $corner] cells sram
  set libs [list \
    $::platform_dir/lib/sg13g2_stdcell_$cells.lib \
    $::sram_dir/lib/${::sram_cell}_$sram.lib]
  foreach lib $extra_libs {
    lappend libs [string map [list CORNER $corner] $lib]
  }
  return $libs
}

proc read_libraries {corners {extra_libs {}}} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libs [lindex $corners 0] $extra_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner $extra_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {{extra_lefs {}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

proc read_constraints {sdc_file} {
  read_sdc $sdc_file
  source $::rc_script
  set_dont_use $::dont_use_cells
}

# Reads a run-time copy of the SDC without the commands named in skip
proc read_constraints_without {sdc_file skip copy} {
  set in  [open $sdc_file r]
  set out [open $copy w]
  while {[gets $in line] >= 0} {
    if {[lindex [split [string trim $line]] 0] ni $skip} {
      puts $out $line
    }
  }
  close $in
  close $out
  read_constraints $copy
}

proc load_stage {odb corners sdc_file} {
  read_libraries $corners
  read_db $odb
  read_constraints $sdc_file
}

proc save_stage {stem {with_def 1}} {
  write_db $stem.odb
  if {$with_def} {
    write_def $stem.def
  }
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The platform's tracks miss the cell pins. These follow the cells, at
# 0.48 um across vertical layers and 0.42 um (nine to a row) across
# horizontal ones.
proc make_core_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}
