# Faulty functional constraints

source constraints/foglia_ccp_func.sdc

# Name a port that the block does not have
set_false_path -from [get_ports cmp_vaild]

# Leave the descriptor valid output without a budget
unset_output_delay -clock core_clk [get_ports desc_valid]
