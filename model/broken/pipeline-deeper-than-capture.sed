# Crossbar one stage later than the Cn and CTRL capture distance
s/^  DEPTH: 3;$/  DEPTH: 4;/
