# Copy of a routed database with four registers clocked straight from the core_clk port
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]

set moved 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set leaf [$clock getNet]
  if {$leaf eq "NULL" || ![string match clknet_leaf_*core_clk* [$leaf getName]]} continue
  $clock disconnect
  $clock connect $root
  puts "case: CLK of [$inst getName] moved from [$leaf getName] to [$root getName]"
  if {[incr moved] == 4} break
}
if {$moved < 4} { error "only $moved registers found on core_clk leaf nets" }

write_db $::env(CASE_OUT)
