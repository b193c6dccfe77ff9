# Leaf buffers of boxed registers inside their box
# The legalizer keeps cells out of a region that they do not belong to, so a leaf buffer that drives only registers of
# one region would stand outside it, with its wires reaching in. Each such buffer joins the region's group and is
# legalized among its registers at once, so that timing repair sees the tree where it stays.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} continue
  if {[$inst getGroup] ne "NULL"} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set group ""
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set load_group [$load getGroup]
    if {![[$load getMaster] isSequential] || $load_group eq "NULL"} {
      set group ""
      break
    }
    if {$group ne "" && [$load_group getName] ne [$group getName]} {
      set group ""
      break
    }
    set group $load_group
    incr loads
  }
  if {$group eq "" || $loads == 0} continue
  $group addInst $inst
  incr joined
}
puts "region leaves: $joined leaf buffers joined the regions of their registers"
detailed_placement
