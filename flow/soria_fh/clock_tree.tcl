# =============================================================================
# clock_tree.tcl : top clock tree and bank clock drivers
# =============================================================================

# Hardened blocks' clock pins
# The tree builder reaches a block's clock pin early by the insertion delay
# that the block's timing view gives, which is the latency of its latest
# register. A latency set on the pin has the pin clocked that much later, so
# that the block's port registers, not its latest one, meet the clock of the
# registers outside it.
set_clock_latency $block_clock_lag [get_pins $block_clock_pins]

# Register tree, with its skew bounded by the router's hook
source tools/hooks/clock_tree.tcl

# One driver for each hardened block's clock pin
# The clock trim after routing resizes the buffer that drives each bank's
# clock pin, so that buffer must drive no other pin. Where the tree builder
# gave two banks one buffer, the later bank gets a copy of it on the same
# input net.
foreach pin [lsort -dictionary [lmap pin [get_pins $block_clock_pins] {get_full_name $pin}]] {
  set iterm  [$block findITerm $pin]
  set net    [$iterm getNet]
  set driver [[$net getFirstOutput] getInst]
  set loads  [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] == 1 || [lindex [lsort -dictionary [lmap load $loads {[$load getInst] getName}]] 0] eq [[$iterm getInst] getName]} {
    continue
  }
  set name  [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
  set copy  [odb::dbInst_create $block [$driver getMaster] ${name}_clock_driver]
  set copy_net [odb::dbNet_create $block ${name}_clock]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  $iterm disconnect
  $iterm connect $copy_net
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
}
detailed_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

