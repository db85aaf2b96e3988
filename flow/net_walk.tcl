# Walks through the repair and placer buffers of a net, sourced by the placement stage of either level and by the
# top's clock stage

# Loads of a net through the buffers below it
# The timing-driven placer leaves buffers of its own on long nets. The walk goes through every buffer that is not
# held, and returns the loads beyond them and the buffers passed.
proc is_buffer {inst} {
  string match "sg13g2_buf_*" [[$inst getMaster] getName]
}

proc fanout_through_buffers {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $buffers
}

# Buffers of a walk removed, and their loads back on the net
proc unbuffer {net loads buffers} {
  set outputs {}
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend outputs [$output getName]
    }
    odb::dbInst_destroy $inst
  }
  foreach name $outputs {
    set output [$::block findNet $name]
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
}

# Net at the head of a buffer chain
# The walk goes back from a net through every buffer that is not held, to the net that the first of them takes.
proc net_through_buffers {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [$inst isDoNotTouch]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}
