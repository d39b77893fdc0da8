# stream 9 a scheduling candidate in every cycle
s/^\(      candidate\[i\] = \)\(.*\);$/\1(i == 9) | (\2);/
