# Cluster of the spare-check cases, as in the level configurations
export SPARE_CELLS = INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
                     AO22x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
export SPARE_TIE   = TIELOx1_ASAP7_75t_L L
