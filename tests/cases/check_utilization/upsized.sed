# Upsize the flops and the most common complex gates, which adds cell area that the floorplan did not plan
s/^\( *\)DFFHQNx1_ASAP7_75t_L /\1DFFHQNx3_ASAP7_75t_L /
s/^\( *\)AO32x1_ASAP7_75t_R /\1AO32x2_ASAP7_75t_R /
s/^\( *\)AO332x1_ASAP7_75t_R /\1AO332x2_ASAP7_75t_R /
s/^\( *\)OA332x1_ASAP7_75t_R /\1OA332x2_ASAP7_75t_R /
s/^\( *\)AO221x1_ASAP7_75t_R /\1AO221x2_ASAP7_75t_R /
