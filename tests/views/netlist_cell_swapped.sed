0,/_ASAP7_75t_R /s//_ASAP7_75t_L /
