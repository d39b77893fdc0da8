# desc_ready turned into an input
/pin("desc_ready")/,/direction/s/direction : output/direction : input/
