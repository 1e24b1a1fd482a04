# rec_valid moved from the east edge to the same height on the west edge
/^  PIN rec_valid$/,/^  END rec_valid$/ s/RECT  [0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.72 \2 ;/
