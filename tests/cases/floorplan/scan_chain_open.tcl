# the scan input of one flip-flop in the middle of chain 1 left open
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [incr count] == 500 } {
    [$inst findITerm SI] disconnect
    break
  }
}
