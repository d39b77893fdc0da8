# a priority line that has waited 16 cycles takes the write port only while the candidate queue holds at most one line
s/^  assign prio_pick = prio_valid & (~cand_present | match_hit | prio_urgent);$/  assign prio_pick = prio_valid \& (~cand_present | match_hit | (prio_urgent \& (cand_count <= 3'd1)));/
s/^  assign cand_pick = cand_present & ~match_hit & ~(prio_valid & prio_urgent);$/  assign cand_pick = cand_present \& ~match_hit \& ~(prio_valid \& prio_urgent \& (cand_count <= 3'd1));/
