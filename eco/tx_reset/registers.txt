# registers whose next state the patch changes: the lane launch registers, which take the core reset only at an
# edge that would start a link cycle
u_tx_lane[*]/launch_q_reg
