# Receiver also toggles RS-Ack when a failure makes the applied set bad
s/^    group_up := false;$/    group_up := false; if !same_set(captured, active) then rs_ack := !rs_ack; endif;/
