# ==========================================================================
# spares.tcl : uoc_way spare cell groups
# ==========================================================================

# Each group holds the cells of a small metal-only fix: gates for a
# two-level function, a multiplexer (AO22 with an inverter on its select),
# a buffer for a long net and a flop, all tied low by the group's own tie
# cell.
set spare_groups 4
set spare_group {
  INVx2_ASAP7_75t_R     2
  NAND2x1_ASAP7_75t_R   2
  NOR2x1_ASAP7_75t_R    2
  AO22x1_ASAP7_75t_R    1
  OAI21xp5_ASAP7_75t_R  1
  BUFx4_ASAP7_75t_R     1
  DFFHQNx1_ASAP7_75t_R  1
}
set spare_tie TIELOx1_ASAP7_75t_R
