# SPARE CLUSTERS
set fix_clusters {c17 c48}

# GATES
# Spare, then each input pin with its net. A net named by a spare's output pin (spare/pin) is the net that the
# fix gives that output. A gate input that the function does not need shares a net with another input of the
# gate, because a spare tie high has no connection in the base and would count as an added cell.
set fix_gates {
    spare_c48_inv_0    {A _07425_}
    spare_c48_inv_1    {A spare_c48_inv_0/Y}
    spare_c17_and3_0   {A net91081 B spare_c48_inv_1/Y C spare_c48_inv_1/Y}
    spare_c17_nand2_0  {A spare_c17_and3_0/Y B _02078_}
    spare_c17_aoi21_0  {A1 net94997 A2 net94989}
    spare_c17_and5_0   {A spare_c17_and3_0/Y B spare_c17_aoi21_0/Y C spare_c17_and3_0/Y D spare_c17_and3_0/Y
                        E spare_c17_and3_0/Y}
    spare_c17_inv_1    {A spare_c17_and5_0/Y}
    spare_c17_xnor2_0  {A net91081 B spare_c17_and3_0/Y}
    spare_c17_oai21_0  {A1 spare_c17_inv_1/Y A2 spare_c17_flop_1_qn B spare_c17_xnor2_0/Y}
    spare_c17_flop_1   {D spare_c17_oai21_0/Y}
    spare_c17_inv_0    {A spare_c17_flop_1_qn}
    spare_c17_and4_0   {A net94997 B net91049 C spare_c17_inv_0/Y D spare_c17_inv_0/Y}
    spare_c17_or2_0    {A _12533_ B spare_c17_and4_0/Y}
}

# Base pins that leave their net, with the net that they leave and the one that they join. The enable gate of
# KILL_ALL's clock gate becomes the buffered address select, because the decode's own gates are too weak to
# drive a wire to the cluster.
set fix_rewired {
    _43772_                              A2   net92825 spare_c17_tie_0_net
    _43772_                              B    net91081 _12243_
    u_reg_map.u_kill_all_gate.u_icg      ENA  net94997 spare_c17_inv_1/Y
    {u_reg_map.kill_all_q$_DFF_P_}       D    net92413 spare_c17_nand2_0/Y
    {u_reg_port.rdata_hold_q[1]$_DFF_P_} D    _12533_  spare_c17_or2_0/Y
}

# What each used spare serves, for the spare map.
set fix_uses {
    spare_c48_inv_0    "KILL_ALL capture_valid repeater"
    spare_c48_inv_1    "KILL_ALL capture_valid repeater"
    spare_c17_and3_0   "KILL_ALL enable term reset_n & !capture_valid"
    spare_c17_nand2_0  "KILL_ALL bit 0 D"
    spare_c17_aoi21_0  "KILL_ALL write select"
    spare_c17_and5_0   "KILL_ALL clock gate enable inverted"
    spare_c17_inv_1    "KILL_ALL clock gate enable"
    spare_c17_xnor2_0  "KILL_ALL bit 1 next state"
    spare_c17_oai21_0  "KILL_ALL bit 1 D with hold"
    spare_c17_flop_1   "KILL_ALL bit 1 kill_all_error_q"
    spare_c17_inv_0    "KILL_ALL bit 1 read polarity"
    spare_c17_and4_0   "KILL_ALL bit 1 read term"
    spare_c17_or2_0    "rdata_hold_q[1] D"
    spare_c17_tie_0    "tie low of _43772_ A2 and of the free spares of c17"
}

# ROUTING
# The changed nets are routed below M6, so that M7 to M9 keep the base's masks. M6 and V5 change only where a
# net that is routed again loses its base wire there.
set signal_layers M2-M5
set clock_layers M2-M5
