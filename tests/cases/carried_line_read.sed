# a following chunk that lies wholly in the carried source line waits for a source line of its own
s/^      cc_carried <= info_cont && (info_src_last == 6'd0);$/      cc_carried <= 1'b0;/
