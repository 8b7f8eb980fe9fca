# Damaged copy of the hand-off views

set in $::env(CASE_IN)
set out $::env(CASE_OUT)
file mkdir $out

proc read_file {path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  return $data
}

proc write_file {path data} {
  set channel [open $path wb]
  puts -nonewline $channel $data
  close $channel
}

# Link the views that stay whole
foreach path [glob -directory $in foglia_ccp*] {
  set name [file tail $path]
  if {[catch {file link -hard [file join $out $name] $path}]} {
    file copy -force $path [file join $out $name]
  }
}

# Cut the GDS, the SS Liberty and the TT SPEF in half
foreach name {foglia_ccp.gds foglia_ccp_SS.lib foglia_ccp_TT.spef} {
  set data [read_file [file join $in $name]]
  file delete [file join $out $name]
  write_file [file join $out $name] [string range $data 0 [expr {[string length $data] / 2}]]
  puts "case: $name cut to [file size [file join $out $name]] bytes"
}

# Drop cmp_valid from the abstract
set text [read_file [file join $in foglia_ccp.lef]]
if {![regsub {\n  PIN cmp_valid\n.*?\n  END cmp_valid\n} $text "\n" text]} {
  error "case: no PIN cmp_valid in [file join $in foglia_ccp.lef]"
}
file delete [file join $out foglia_ccp.lef]
write_file [file join $out foglia_ccp.lef] $text
puts "case: PIN cmp_valid dropped from foglia_ccp.lef"

# Give one tap of the LVS netlist a master that no LEF has
set text [read_file [file join $in foglia_ccp_phys.v]]
if {![regsub {\n(\s*)TAPCELL_ASAP7_75t_L } $text "\n\\1TAPCELL_ASAP7_75t_X " text]} {
  error "case: no tap cell in [file join $in foglia_ccp_phys.v]"
}
file delete [file join $out foglia_ccp_phys.v]
write_file [file join $out foglia_ccp_phys.v] $text
puts "case: one tap of foglia_ccp_phys.v renamed to TAPCELL_ASAP7_75t_X"

# Leave out the functional constraints
file delete [file join $out foglia_ccp_func.sdc]
puts "case: foglia_ccp_func.sdc left out"

# Name a port that the block lacks in the shift constraints, and take the
# clock gates' SE pins back to the propagated 1 of scan_en, which stops the
# clock at every gate
set text [read_file [file join $in foglia_ccp_shift.sdc]]
set gates [regsub -all -line {^set_case_analysis 0 \[get_pins \{[^\}]*/SE\}\]\n} $text "" text]
if {!$gates} {
  error "case: no clock gate SE pin held at 0 in [file join $in foglia_ccp_shift.sdc]"
}
file delete [file join $out foglia_ccp_shift.sdc]
write_file [file join $out foglia_ccp_shift.sdc] "$text\nset_load 5 \[get_ports cmp_vaild\]\n"
puts "case: foglia_ccp_shift.sdc sets a load on cmp_vaild and holds no clock gate SE pin at 0 ($gates dropped)"
