# Kit views and corners shared by every stage

set level $::env(LEVEL)
set out $::env(FLOW_OUT)/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Corners
# We time at the slow corner for setup and at both for hold. A session that writes a timing view loads its one
# corner only.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
set views {
  slow {stdcell sg13g2_stdcell_slow_1p08V_125C sram slow_1p08V_125C io sg13g2_io_slow_1p08V_3p0V_125C}
  fast {stdcell sg13g2_stdcell_fast_1p32V_m40C sram fast_1p32V_m55C io sg13g2_io_fast_1p32V_3p6V_m40C}
  typ {stdcell sg13g2_stdcell_typ_1p20V_25C sram typ_1p20V_25C io sg13g2_io_typ_1p2V_3p3V_25C}
}
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/[dict get $views $corner stdcell].lib
}

# SRAM timing views
# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the picofarad, which no
# wire meets and which stops repair_design (RSZ-0169). We read run-time copies with the value taken as farads,
# 64 fF.
file mkdir $::env(FLOW_OUT)/kit
foreach sram $srams {
  foreach corner $corners {
    set suffix [dict get $views $corner sram]
    set view $::env(FLOW_OUT)/kit/${sram}_$suffix.lib
    if {![file exists $view]} {
      set source [open $platform/lib/${sram}_$suffix.lib]
      set text [read $source]
      close $source
      regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text
      set copy [open $view.new w]
      puts -nonewline $copy $text
      close $copy
      file rename -force $view.new $view
    }
    read_liberty -corner $corner $view
  }
}
if {$level eq "tuberose"} {
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/[dict get $views $corner io].lib
    read_liberty -corner $corner $::env(FLOW_OUT)/channel_group/channel_group_$corner.lib
  }
}

# Physical views, only when the database is new
proc read_physical_views {} {
  global platform srams level
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  if {$level eq "tuberose"} {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $::env(FLOW_OUT)/channel_group/channel_group.lef
  }
}
