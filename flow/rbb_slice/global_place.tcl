# SUPPLY
# The port buffers of global placement join the supply nets.
global_connect

# SCAN CHAINS
# Chains are stitched by location here, once every cell has its global position.
source_env_var_if_exists SCAN_STITCH_TCL
