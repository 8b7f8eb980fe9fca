# Copy of the final block with a shared macro clock net

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Hang bank a0's clock pin on the net of bank a1's
foreach bank {a0 a1} {
  set inst [$block findInst u_filter.u_bank_$bank.u_macro]
  if {$inst eq "NULL"} { error "no macro u_filter.u_bank_$bank.u_macro" }
  set clock_pin($bank) [$inst findITerm clk]
}
set shared [$clock_pin(a1) getNet]
$clock_pin(a0) disconnect
$clock_pin(a0) connect $shared
puts "case: u_filter.u_bank_a0.u_macro/clk moved to net [$shared getName] with [llength [$shared getITerms]] pins"

write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT)"
