# Copy of the final block with weak clock roots

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$weak eq "NULL"} { error "no BUFx2_ASAP7_75t_L" }

# Swap each root buffer to the smallest buffer
foreach name {clkbuf_0_clk clkbuf_0_axi_clk} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no root buffer $name" }
  set old [[$inst getMaster] getName]
  $inst swapMaster $weak
  puts "case: $name swapped from $old to [$weak getName]"
}

write_db $::env(CASE_OUT)
puts "case: wrote $::env(CASE_OUT)"
