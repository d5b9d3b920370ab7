# in_data[1] is drawn on M3 in this abstract, so the views check must fail on its layer.
/^ *PIN in_data\[1\]$/,/^ *END in_data\[1\]$/s/LAYER M4 ;/LAYER M3 ;/
