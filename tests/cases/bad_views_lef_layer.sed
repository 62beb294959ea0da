# Puts the west pin fft_ready of the abstract on Metal2, where the layout has it on Metal3
/^  PIN fft_ready$/,/^  END fft_ready$/s/^\( *\)LAYER Metal3 ;$/\1LAYER Metal2 ;/
