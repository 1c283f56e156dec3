# The fanout trees of the resets and the scan enable are built of sg13g2_buf_* alone, so a
# walk goes through buffers and stops at any other cell. An inverter pair or delay cell that a
# repair puts into a tree therefore shows as a changed sink.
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

# The reset of a domain leaves its synchronizer through the test bypass, so the root is the net
# behind the second stage, or behind a cell that it drives, that reaches the most reset pins.
proc reset_root {synchronizer} {
  set block [ord::get_db_block]
  set flops [get_cells -quiet $synchronizer.stage2*]
  if {[llength $flops] != 1} { error "no single second stage for $synchronizer" }
  set stage [$block findInst [get_full_name $flops]]
  set output [[$stage findITerm Q] getNet]
  set candidates [list $output]
  foreach pin [dict keys [dict get [walk_tree $output] sinks]] {
    foreach out [[[$block findITerm $pin] getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend candidates [$out getNet] }
    }
  }
  set root ""
  set most 0
  foreach net $candidates {
    set pins [llength [lsearch -all [dict keys [dict get [walk_tree $net] sinks]] */RESET_B]]
    if {$pins > $most} {
      set root $net
      set most $pins
    }
  }
  if {$root eq ""} { error "no reset pins behind $synchronizer" }
  return $root
}

proc tree_roots {} {
  set scan_en [[ord::get_db_block] findNet u_core.scan_en]
  if {$scan_en eq "NULL"} { error "no scan enable net" }
  dict create \
    core_reset [reset_root u_core.u_rst_core] \
    link_reset [reset_root u_core.u_rst_link] \
    scan_en $scan_en
}

# each tree's buffers with their cells and its sink pins, one line each
proc write_tree_record {file} {
  set out [open $file w]
  dict for {name root} [tree_roots] {
    set tree [walk_tree $root]
    dict for {buffer level} [dict get $tree buffers] {
      set inst [[ord::get_db_block] findInst $buffer]
      puts $out [list $name buffer $buffer [[$inst getMaster] getName] $level]
    }
    foreach sink [dict keys [dict get $tree sinks]] { puts $out [list $name sink $sink] }
  }
  close $out
}

# The trees must come out of repair as the resets stage left them: the same buffers of the same
# cells, each net and buffer still marked, and the same sinks.
proc check_trees {file} {
  set block [ord::get_db_block]
  set in [open $file]
  set record {}
  while {[gets $in line] >= 0} {
    lassign $line name kind object master level
    if {$kind eq "buffer"} {
      dict set record $name buffers $object [list $master $level]
    } else {
      dict set record $name sinks $object 1
    }
  }
  close $in
  set faults {}
  dict for {name root} [tree_roots] {
    if {![dict exists $record $name]} { error "no record of the $name tree in $file" }
    set tree [walk_tree $root]
    set expected [dict get $record $name buffers]
    set found [dict get $tree buffers]
    foreach buffer [dict keys $expected] {
      if {![dict exists $found $buffer]} { lappend faults "$name: $buffer is gone from the tree" }
    }
    dict for {buffer level} $found {
      set inst [$block findInst $buffer]
      if {![dict exists $expected $buffer]} {
        lappend faults "$name: $buffer was added"
        continue
      }
      lassign [dict get $expected $buffer] master planned
      if {[[$inst getMaster] getName] ne $master} { lappend faults "$name: $buffer is now [[$inst getMaster] getName]" }
      if {$level != $planned} { lappend faults "$name: $buffer moved from level $planned to $level" }
      if {![$inst isDoNotTouch]} { lappend faults "$name: $buffer is not dont_touch" }
      if {![[[$inst findITerm X] getNet] isDoNotTouch]} { lappend faults "$name: the net of $buffer is not dont_touch" }
    }
    set sinks [dict get $tree sinks]
    set planned [dict get $record $name sinks]
    foreach sink [dict keys $planned] {
      if {![dict exists $sinks $sink]} { lappend faults "$name: sink $sink left the tree" }
    }
    foreach sink [dict keys $sinks] {
      if {![dict exists $planned $sink]} { lappend faults "$name: $sink joined the tree" }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] changes to the reset and scan enable trees"
  }
  puts "trees as built: [join [dict keys $record] {, }]"
}
