# Buffer 0 read enable left low for odd drain words
s/^\(    buffer0_read_enable = .*(drain_read && !drain_buffer\))/\1 \&\& !drain_word[0])/
