# A vector change without its code after the first clock edge of the dump (the first time stamp
# after 0, whatever the clock period)
0,/^#[1-9][0-9]*$/s/^#[1-9][0-9]*$/&\nb0101/
