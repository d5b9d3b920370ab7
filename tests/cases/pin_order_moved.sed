# out_data[17] is moved two M4 tracks up and pkt_out_data[5] one M5 track east, so the pin order check must fail on both rules.
/^    - out_data\[17\] /,/;$/s/( -42 -12 ) ( 42 12 )/( -42 84 ) ( 42 108 )/
/^    - pkt_out_data\[5\] /,/;$/s/( -12 -42 ) ( 12 42 )/( 36 -42 ) ( 60 42 )/
