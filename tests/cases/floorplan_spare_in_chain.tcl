# Bad input for the floorplan check's scan-chain item: a spare flop stitched into
# the lane's first chain, ahead of its first flop. Reads CASE_IN, writes CASE_OUT.

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set spare [$block findInst spare_band_00_flop0]
if {$spare eq "NULL"} {
  error "no spare_band_00_flop0 in $::env(CASE_IN)"
}
# the first SCD that scan_in[0] reaches, through buffers
set net [[$block findBTerm {scan_in[0]}] getNet]
set first ""
while {$first eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set first $iterm
    } elseif {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$first eq "" && $next eq ""} {
    error "scan_in\[0\] reaches no scan input"
  }
  set net [expr {$first eq "" ? $next : $net}]
}
set spliced [odb::dbNet_create $block case_spare_in_chain]
$first disconnect
$first connect $spliced
set low [[$spare findITerm SCD] getNet]
$low setDoNotTouch 0
$spare setDoNotTouch 0
[$spare findITerm SCD] disconnect
[$spare findITerm SCD] connect $net
[$spare findITerm Q] connect $spliced
puts "[$spare getName] stitched ahead of [[$first getInst] getName]"
write_db $::env(CASE_OUT)
