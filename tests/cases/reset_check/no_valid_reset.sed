# Take the reset off the output valid flop of the texel return
/^ *out_valid <= 1'b0;$/d
