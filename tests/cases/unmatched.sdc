source constraints/flow.sdc

# A third miss lane that the block does not have
set_false_path -from [get_ports miss2_valid]
