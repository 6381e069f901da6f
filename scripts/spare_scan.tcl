# shared by the checks of the spare hops and of the unconstrained endpoints: the scan inputs (SI
# terminals) that a net reaches directly or through buffers, as the spare check traces a spare
# flop's output
proc spare_scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[spare_scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}
