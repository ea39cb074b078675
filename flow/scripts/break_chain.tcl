read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# The SI of one flop in the middle of a chain is left undriven.
set broken ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set driver ""
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && [string match SDFH* [$driver getName]]} {
    set broken $inst
    break
  }
}
if {$broken eq ""} {
  error "break_chain: no flop is fed by another flop"
}
set si [$broken findITerm SI]
$si disconnect
$si connect [odb::dbNet_create $block broken_scan_link]
puts "break_chain: [$broken getName]/SI left undriven"
write_db $::env(TARGET_DB)
