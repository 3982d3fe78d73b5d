# Event of the take cycle dropped instead of starting the next count
s/^    if event\[w\] then pending\[w\] := /    if event[w] \& w != visit then pending[w] := /
