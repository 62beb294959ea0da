# Symbol boundary without the drain of the closed frame
s/^\(  assign length_boundary = ~frame_open & ~frame_begin & \)frame_drained & /\1/
