# Kit views and corners shared by every stage

set level $::env(LEVEL)
set out $::env(FLOW_OUT)/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Corners
# The flow times setup at the slow corner and hold at both. A session that writes a timing view loads its one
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
# wire meets and which stops repair_design (RSZ-0169). The flow reads run-time copies with the value taken as
# farads, 64 fF, and judges it at 58 fF. Their pins' max_transition (0.5952 ns on the data inputs) is judged at 95%.
# Sign-off's extraction read an input 0.5997 ns and an output 75.1 fF where the flow's own had read them within
# the full limits (run 64), so the repair keeps these margins at the SRAM pins.
file mkdir $::env(FLOW_OUT)/kit
foreach sram $srams {
  foreach corner $corners {
    set suffix [dict get $views $corner sram]
    set view $::env(FLOW_OUT)/kit/${sram}_$suffix.lib
    set source [open $platform/lib/${sram}_$suffix.lib]
    set text [read $source]
    close $source
    set capacitances [regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.058} text]
    set scaled ""
    set start 0
    foreach {match value} [regexp -all -inline -indices {max_transition\s*:\s*"?([0-9.]+)"?} $text] {
      append scaled [string range $text $start [expr {[lindex $match 0] - 1}]]
      append scaled [format "max_transition : %.4f" [expr {0.95 * [string range $text {*}$value]}]]
      set start [expr {[lindex $match 1] + 1}]
    }
    set text [append scaled [string range $text $start end]]
    if {$capacitances != 1 || [llength [regexp -all -inline {max_transition : [0-9.]+} $text]] < 2} {
      error "the SRAM view ${sram}_$suffix did not take the flow's pin limits"
    }
    # The copy is written again only when its text changes, through a file of this process's own.
    if {![file exists $view] || [exec cat $view] ne [string trimright $text "\n"]} {
      set copy [open $view.[pid] w]
      puts -nonewline $copy $text
      close $copy
      file rename -force $view.[pid] $view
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
