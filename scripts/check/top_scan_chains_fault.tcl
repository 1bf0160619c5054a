# The top's chain check must fail on a copy in which one lockup latch is
# bypassed, so that the chain changes clock without it, and one flop is cut
# out of another chain. This writes such a copy.
read_db $::env(TCC_CHECK_DB)
set block [ord::get_db_block]

proc scan_load {net pin_name} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin_name} {
      return $iterm
    }
  }
  error "net [$net getName] reaches no $pin_name pin"
}

# LOCKUP BYPASSED
set latch ""
foreach inst [$block getInsts] {
  if {[string match DLLx1* [[$inst getMaster] getName]] && [string match scan_lockup_* [$inst getName]]} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  error "no lockup latch found"
}
set next [scan_load [[$latch findITerm Q] getNet] SI]
$next disconnect
$next connect [[$latch findITerm D] getNet]
puts "bypassed [$latch getName]"
odb::dbInst_destroy $latch

# FLOP CUT OUT
# The last flop ahead of scan_out[7]'s buffer is dropped from the chain
set output [$block findBTerm scan_out\[7\]]
set tail_net [$output getNet]
foreach iterm [$tail_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tail_net [[[$iterm getInst] findITerm A] getNet]
  }
}
set last ""
foreach iterm [$tail_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set last [$iterm getInst]
  }
}
if {$last eq "" || ![string match SDFH* [[$last getMaster] getName]]} {
  error "scan_out\[7\] is not fed by a scan flop"
}
set before [[$last findITerm SI] getNet]
[$last findITerm SI] disconnect
foreach iterm [$tail_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $before
  }
}
puts "cut [$last getName] out of chain 7"

write_db $::env(TCC_FAULT_DB)
