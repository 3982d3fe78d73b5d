# Ready one visit before the clear has finished
s/^    if sweep_address = WORDS - 1 then ready := true; endif;$/    if sweep_address = WORDS - 2 then ready := true; endif;/
