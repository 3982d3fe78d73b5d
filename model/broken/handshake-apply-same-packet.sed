# Receiver applies a packet's CTRL and SQ to that packet's own payload
s/    demap(pkt, active);/    demap(pkt, captured);/
