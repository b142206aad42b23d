source [file dirname [info script]]/libraries.tcl

read_db $::env(OUT_DIR)/4_cts.odb
set block [ord::get_db_block]

# TRUNK RULE
# Nets of the tree that feed only buffers and hardened blocks take a rule of
# their own on the layers that carry them: double spacing at the minimum
# width. The kit's rule deck wants a via exactly as wide as the M6 or M7 wire
# that it lands on (V5.M6.AUX.2, V6.M7.AUX.2), and its vias have the minimum
# width, so a double-width wire there breaks the deck at every via.
create_ndr -name trunk -width $::env(TRUNK_NDR_WIDTH) -spacing $::env(TRUNK_NDR_SPACING)
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    assign_ndr -ndr trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "TRUNK $trunk_nets nets on the double rule"

write_db $::env(OUT_DIR)/4_1_trunk.odb
