# Design already read and elaborated by flow.mk
synth_ecp5 -nowidelut -top armidale_top -json build/synth/armidale.json
tee -q -o build/synth/utilisation.txt stat
