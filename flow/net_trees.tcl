# A walk goes through plain buffers and stops at any other cell, which it takes as a sink.
proc is_plain_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# buffers behind a net with their level, and the loads that are not buffers, by level
proc walk_tree {net} {
  set buffers {}
  set sinks {}
  set level 0
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_plain_buffer $inst]} {
          dict set buffers [$inst getName] [expr {$level + 1}]
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } else {
          dict set sinks [pin_name $iterm] $level
        }
      }
    }
    set nets $next
    incr level
  }
  dict create buffers $buffers sinks $sinks depth [tcl::mathfunc::max 0 {*}[dict values $buffers]]
}
