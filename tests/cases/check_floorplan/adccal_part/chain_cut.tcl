# Expect: FAIL chain 3 breaks after
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
  }
}
