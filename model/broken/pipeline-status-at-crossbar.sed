# Member status sampled at the crossbar, not carried with the bytes or kept since the capture
s/group_up := set_good(active) & start_valid(t) & !left;/group_up := set_good(active) \& forall x: member_t do carries(active[x]) -> member_ok(x) endforall;/
s/kind = CORRUPT then drop_group(); endif;$/kind = CORRUPT then error "crossbar: byte from a failed member reached the client"; endif;/
