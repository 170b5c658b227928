# Copy of a routed database with its global-route guides removed
read_db $::env(CASE_IN)

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {![llength [$net getGuides]]} continue
  $net clearGuides
  incr cleared
}
if {!$cleared} { error "the database holds no guides" }
puts "case: guides removed from $cleared nets"

write_db $::env(CASE_OUT)
