# frame_open loses its reset value, so the input stage and fc_ready come out of reset unknown.
0,/frame_open <= 1'b0;/{/frame_open <= 1'b0;/d}
