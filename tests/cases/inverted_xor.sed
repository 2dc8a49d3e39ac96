# first XOR2 becomes an XNOR2
0,/^\( *\)XOR2x2_ASAP7_75t_R /s//\1XNOR2x2_ASAP7_75t_R /
