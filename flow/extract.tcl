# Parasitics of the routed database at both repair corners, in a session of its own
source flow/setup.tcl
source flow/parasitics.tcl
read_db $build/5_2_route.odb
extract_corners $build/5_2_route {slow fast}
