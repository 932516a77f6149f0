# the plan of commit 525486d: chains 0 to 3 through all four partitions alone, chains 4 to 7 of the top's flops
set scan_chain_count 4
set scan_first_chain 4
set scan_partition_chains {
  0 {u_port0 0 u_port1 0 u_port2 0 u_port3 0}
  1 {u_port0 1 u_port1 1 u_port2 1 u_port3 1}
  2 {u_port0 2 u_port1 2 u_port2 2 u_port3 2}
  3 {u_port0 3 u_port1 3 u_port2 3 u_port3 3}
}
