# ============================================================================
# missing_port.sdc : partition constraints naming a port that does not exist
# ============================================================================

source constraints/lpm_partition_func.sdc

# The port below is not on the partition, so this exception matches nothing.
set_false_path -from [get_ports bc_missing]
