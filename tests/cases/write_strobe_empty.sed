# full lines leave with no byte enabled
s/w_strb_q <= prio_pick ? prio_strb : '1;/w_strb_q <= prio_pick ? prio_strb : '0;/
