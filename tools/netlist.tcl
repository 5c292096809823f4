# Netlist of one level for the checks, written from a layout database or a
# synthesized netlist, run by verify.mk as `laypnr tools/netlist.tcl`

if {[info exists ::env(NETLIST_DB)]} {
  read_db $::env(NETLIST_DB)
} else {
  source $::env(FLOW_DIR)/common/read_kit.tcl
  read_verilog $::env(NETLIST_VERILOG)
  link_design $::env(NETLIST_TOP)
}
set db [ord::get_db]
set block [ord::get_db_block]

# Fill, decap and tap cells carry no logic
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

if {[info exists ::env(NETLIST_OUT)]} {
  write_verilog -remove_cells $physical $::env(NETLIST_OUT)
}

# Copy for the equivalence check
# The scan outputs go, as they go from the reference. The scan inputs of hardened
# blocks are tied low as in the RTL, so that the chain between them is not compared
# at their pins. The block's own check holds its outputs independent of scan_in
# while scan_en is low.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
set low ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match {scan_in*} [[$iterm getMTerm] getName]]} continue
    if {$low eq ""} {
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_segment_tie]
      set low [odb::dbNet_create $block scan_segment_low]
      [$tie findITerm L] connect $low
    }
    $iterm disconnect
    $iterm connect $low
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_EQUIV)
