# out_data[17] is listed on M3 in this east file, so the pin order check must fail on its layer.
s/^\(out_data,17,[0-9]*,east,\)M4,/\1M3,/
