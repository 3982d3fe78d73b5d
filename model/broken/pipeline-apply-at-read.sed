# APPLY at the read stage, DEPTH cycles ahead of the bytes it governs
/    if t.frame = 0 then apply_set(t); endif;/d
s/^    for x: member_t do t.valid\[x\] := member_ok(x); endfor;$/&\n    if rd_frame = 0 then apply_set(t); endif;/
