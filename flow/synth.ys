# Design already read and elaborated by flow.mk, which writes the netlist and utilisation
synth_ecp5 -nowidelut -top armidale_top
