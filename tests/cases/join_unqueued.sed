# a destination line cut at a source page end is joined even when no following chunk is queued
s/^  assign join_now = cc_valid && chunk_done && info_valid && info_join && cc_flush$/  assign join_now = cc_valid \&\& chunk_done \&\& cc_flush/
