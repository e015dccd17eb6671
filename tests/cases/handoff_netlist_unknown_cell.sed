# Give the first scan flop a cell that no library has
0,/SDFHx1_ASAP7_75t_R /s//SDFHx9_ASAP7_75t_R /
