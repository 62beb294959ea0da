# Names the frame-control valid input by a port that the block does not have
s/\<fc_valid\>/fc_strobe/g
