source flow/setup.tcl
read_db $build/place/dfe_chip.odb
source flow/net_trees.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set record $build/resets/trees.tsv

# each case breaks the placed trees in one way, and the tree check must stop on it
proc expect_fault {label} {
  global record
  if {![catch {check_trees $record} message]} { error "$label: the tree check passed a broken tree" }
  puts "$label: caught ($message)"
}

check_trees $record

set roots [tree_roots]
set core [walk_tree [dict get $roots core_reset]]
set link [walk_tree [dict get $roots link_reset]]
set leaf [$block findInst [lindex [dict keys [dict filter [dict get $core buffers] value [dict get $core depth]]] 0]]
set link_leaf [$block findInst [lindex [dict keys [dict filter [dict get $link buffers] value [dict get $link depth]]] 0]]

# a leaf buffer of another size
set master [$leaf getMaster]
$leaf setDoNotTouch 0
$leaf swapMaster [$db findMaster [expr {[$master getName] eq "sg13g2_buf_8" ? "sg13g2_buf_2" : "sg13g2_buf_8"}]]
expect_fault "resized buffer"
$leaf swapMaster $master
$leaf setDoNotTouch 1
check_trees $record

# a reset pin moved from the core tree to the link tree
set net [[$leaf findITerm X] getNet]
set link_net [[$link_leaf findITerm X] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} { set sink $iterm }
}
$net setDoNotTouch 0
$link_net setDoNotTouch 0
$sink disconnect
$sink connect $link_net
expect_fault "moved sink"
$sink disconnect
$sink connect $net
$net setDoNotTouch 1
$link_net setDoNotTouch 1
check_trees $record

# a buffer put into a leaf net, as a repair would
$net setDoNotTouch 0
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] \
  -buffer_name extra -net_name extra
expect_fault "added buffer"
