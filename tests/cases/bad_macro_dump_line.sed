# A vector change without its code after the first clock edge of the dump
/^#4255$/a b0101
