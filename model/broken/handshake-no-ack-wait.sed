# Line card starts the next change while it still waits for RS-Ack
s/return lc_state = STEADY & !lc_pending;/return lc_state != WAIT_MST \& !lc_pending;/
