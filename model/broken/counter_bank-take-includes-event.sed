# Event of the take cycle taken with the count instead of starting the next one
s/^  visit_take := pending\[visit\];$/&\n  if event[visit] then visit_take := (visit_take + 1) % COUNT_MOD; endif;/
s/^    if event\[w\] then pending\[w\] := /    if event[w] \& w != visit then pending[w] := /
